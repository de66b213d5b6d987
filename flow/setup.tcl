# Session setup

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $threads

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

proc read_libraries {} {
  global corners corner_libs macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Free scan_en and scan_mode in mode full. Repair then also sees the shift paths into the scan
# inputs and pads them for hold, and buffers the scan_en tree to the scan flops and to the test
# enables of the clock gates, whose slew it skips while the net is held constant. The test
# enables of the two mux legs stay low, so that the low-power leg remains closed.
proc free_scan_controls {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_case_analysis 0 [get_pins -hierarchical {*sys_gate.gate_cell/SE *lp_gate.gate_cell/SE}]
}

# Read the sign-off constraints of mode full.
proc read_constraints {} {
  global rc_file dont_use
  read_sdc $::env(SDC_FILE)
  free_scan_controls
  source $rc_file
  set_dont_use $dont_use
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Read the constraints of every mode, each timed at both corners. A mode gets its scenes before
# its constraints, so that the port budgets find the mean clock arrival at every corner.
proc read_mode_constraints {} {
  global corners corner_libs macro_libs mode_constraints
  dict for {mode file} $mode_constraints {
    if {$mode ne "full"} {
      set_mode $mode
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $macro_libs]
      }
    }
    read_sdc -mode $mode $file
  }
}

# Read every mode, and free the scan controls of mode full as in read_constraints.
proc read_modes {} {
  global rc_file dont_use
  read_mode_constraints
  set_mode full
  free_scan_controls
  source $rc_file
  set_dont_use $dont_use
}

proc report_scenes {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out [format "%-9s setup wns %8.1f tns %10.1f hold wns %8.1f tns %9.1f ps" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $out
}
