# Placement

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
read_libraries
read_db $build_dir/floorplan.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first timing-driven pass, then stitch the chains by where their flops landed
global_placement -timing_driven -density $place_density
stitch_scan_chains

# port buffers and electrical repair, which also builds the scan enable tree
repair_tie_fanout
buffer_ports -inputs -outputs

# Buffer scan_clk by hand. Port buffering skips it, since mode full parks it by case analysis,
# but it switches in shift.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets scan_clk] -buffer_name scan_clk_input -net_name scan_clk_buffered

# spare groups, after the chains so that they join none
place_spare_cells

estimate_parasitics -placement
repair_design

# second pass with the chains and buffers in place
global_placement -incremental -timing_driven -density $place_density -routability_target_rc_metric $routability_target
detailed_placement

# repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# reports
set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/place_wns.txt w]
foreach corner $corners {
  puts $summary [format "%s setup wns %.1f tns %.1f hold wns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $summary
report_checks -path_delay max -corner ss -group_path_count 200 -format end > $reports/place_ends.txt
report_checks -path_delay max -corner ss -group_path_count 20 -fields {fanout capacitance slew} > $reports/place_paths.txt
report_design_area > $reports/place_area.txt

save_stage placed
