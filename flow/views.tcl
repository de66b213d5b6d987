# Hand-off views

source flow/setup.tcl
set views $build_dir/views
file mkdir $views
set top $::env(TOP)
set step $::env(VIEW_WRITE)

# Each corner's SPEF and models come from a session with only that corner's libraries loaded.
# With both loaded, the fast model takes the slow clock-to-output of the ports, which hides
# hold above.
if {$step in {spef model}} {
  set corner $::env(VIEW_CORNER)
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty $lib }
  read_db $build_dir/final.odb
}

# extracted wires of one corner
if {$step eq "spef"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/${top}_$corner.spef
  puts "views: wrote ${top}_$corner.spef"
  exit
}

# Build the model of one mode from its hand-off constraints, so that the two agree on every
# port budget and reference pin. The port drivers are left out, because write_timing_model
# counts the clock port's driver into every arc and the parent times its own drivers.
if {$step eq "model"} {
  set mode $::env(VIEW_MODE)
  set model_sdc $build_dir/reports/model_${mode}_$corner.sdc
  set sdc_in [open $views/${top}_$mode.sdc]
  set sdc_out [open $model_sdc w]
  foreach line [split [read $sdc_in] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $sdc_out $line }
  }
  close $sdc_in
  close $sdc_out
  read_sdc $model_sdc
  read_spef $views/${top}_$corner.spef

  write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $views/${top}_${mode}_$corner.lib
  puts "views: wrote ${top}_${mode}_$corner.lib"
  exit
}

read_libraries
read_db $build_dir/final.odb

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog $views/$top.v
puts "views: wrote $top.lef and $top.v"

# Write the constraints of each mode as read, without the scan controls that the flow frees
# in mode full for repair. Both corners stay loaded, so that each port budget counts from a
# register chosen against the two of them.
set ::clock_tree_built 1
read_mode_constraints
dict for {mode file} $mode_constraints {
  set sdc $views/${top}_$mode.sdc
  write_sdc -mode $mode $sdc.tmp

  # Drop the library from each driving cell, which names the slow corner's otherwise. The
  # buffer has the same name at every corner, so a reader finds it in whichever corner it loaded.
  set sdc_in [open $sdc.tmp]
  set sdc_out [open $sdc w]
  foreach line [split [read -nonewline $sdc_in] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} { regsub {\s-library \S+} $line "" line }
    puts $sdc_out $line
  }
  # Free the test enables of the two leg gates in mode shift. A timing tool that passes no
  # rising edge through a clock gate whose test enable is held at 1 leaves core_clk untimed
  # there, and with the enable at 0 scan_clk passes the same arcs.
  if {$mode eq "shift"} {
    puts $sdc_out "set_case_analysis 0 \[get_pins {u_clock_mux.sys_gate.gate_cell/SE u_clock_mux.lp_gate.gate_cell/SE}\]"
  }
  close $sdc_in
  close $sdc_out
  file delete $sdc.tmp
  puts "views: wrote ${top}_$mode.sdc"
}
