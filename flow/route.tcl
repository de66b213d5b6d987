# Routing

source flow/setup.tcl
read_libraries
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set reports $build_dir/reports

# Signals stay on M2 to M7, tree nets on M4 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold back a quarter of the M2 tracks and a fifth of M3 for pin access, and a tenth of the
# vertical M5 and M7. Hold back none of the horizontal M4 and M6, which reach no cell pin. Over
# the SRAMs M6 is the only horizontal layer, and the via stacks under the M5 straps take M4
# tracks every 5.4 um, so the crossings of the FIFO columns and of the staging rows' inner edges
# overflowed with a tenth held back, and by up to 4 tracks with 5% on M4.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# Clear the reports of an earlier run. A route without overflow writes none.
file delete -force {*}[glob -nocomplain $reports/congestion*.rpt]

# global route, which fails where an edge runs out of real tracks
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Keep the report of each global route apart, since each one writes to the same name.
if {[file exists $reports/congestion.rpt]} { file rename $reports/congestion.rpt $reports/congestion_first.rpt }

# repair setup and hold on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
if {$power_recovery} {
  repair_timing -recover_power 100 -setup_margin $power_recovery_margin
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
if {[file exists $reports/congestion.rpt]} { file rename $reports/congestion.rpt $reports/congestion_repair.rpt }
report_scenes $reports/groute_wns.txt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -verbose 1

# Check antennas. The kit gives no antenna rules and no diode cell, so the check only guards
# against a changed technology file.
set antenna_nets [check_antennas -report_file $reports/antenna.txt]
if {$antenna_nets} { error "route: $antenna_nets nets break the antenna rules" }

# Fill the rows and connect the fill to the rails. Each Vt needs fill of its own implant.
set fill_cells {}
foreach tag $vt_tags {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${name}_ASAP7_75t_$tag }
}
filler_placement $fill_cells
global_connect
check_placement

# Save before extraction, which drops the router's patches from the database.
save_stage final

# time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes $reports/route_wns.txt
report_checks -path_delay max -scene ss -group_path_count 200 -format end > $reports/route_ends.txt
report_checks -path_delay min -group_path_count 200 -format end -slack_max 0 > $reports/route_hold_ends.txt
report_checks -path_delay max -scene ss -group_path_count 20 -fields {fanout capacitance slew} > $reports/route_paths.txt
report_design_area > $reports/route_area.txt
