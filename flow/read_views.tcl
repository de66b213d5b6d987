# Hand-off views read back

source flow/settings.tcl
set_thread_count $threads
set top $::env(TOP)
set views $::env(BUILD_DIR)/views
set check_dir $::env(BUILD_DIR)/views_check
set corner $::env(VIEW_CORNER)
set corner_files [concat [dict get $corner_libs $corner] $macro_libs]
set mode $::env(VIEW_MODE)
set scene ${mode}_$corner
set flat_file $check_dir/flat_${mode}_$corner.tcl
file mkdir $check_dir
set failures 0

proc report {view text} {
  puts "views-check: [format %-14s $view] $text"
}

proc fail {view text} {
  global failures
  report $view "FAIL $text"
  incr failures
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "views-check: $failures failed"
    exit 1
  }
  exit 0
}

# Return the view's path, or nothing when it is missing or empty.
proc view_file {name} {
  global views
  set path $views/$name
  if {![file exists $path] || [file size $path] == 0} {
    fail $name "missing or empty in $views"
    return ""
  }
  return $path
}

# Run the commands that read a view, and count a failure when they raise an error.
proc read_view {name script} {
  if {[catch {uplevel 1 $script} message]} {
    fail $name "did not read: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

# Return {slack startpoint endpoint} of the worst path of a scene, or {} when nothing is timed.
proc worst_path {side scene args} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack {*}$args]
  if {[llength $ends] == 0} { return {} }
  set end [lindex $ends 0]
  set pins [lreverse [[$end path] pins]]
  set start [lindex $pins 0]
  foreach pin $pins {
    if {![sta::is_clock $pin]} break
    set start $pin
  }
  list [sta::time_sta_ui [$end slack]] [get_full_name $start] [get_full_name [$end pin]]
}

proc slack_text {path} {
  if {$path eq {}} { return "no path" }
  lassign $path slack start end
  format "%+.1f ps from %s to %s" $slack $start $end
}

proc end_text {path} {
  if {$path eq {}} { return "no path" }
  format "%+.1f ps at %s" [lindex $path 0] [lindex $path 2]
}

# Return the early and late arrival of a clock's rising edge at a pin or port in a scene, or {}.
proc clock_arrival {name clock scene} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return {} }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene path_clock]
          && $path_scene eq $scene && $path_clock eq $clock} {
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $side] || ($side eq "min" ? $time < [dict get $found $side] : $time > [dict get $found $side])} {
          dict set found $side $time
        }
      }
    }
    $paths finish
  }
  if {[dict size $found] < 2} { return {} }
  list [dict get $found min] [dict get $found max]
}

proc read_text {file} {
  set in [open $file]
  set text [read $in]
  close $in
  regsub -all {\\\n\s*} $text " " text
  return $text
}

# Rewrite a mode's view constraints for the wrapper, whose only pins are the block's ports.
# A generated clock on an inner pin gives way to its master, and one on a port is traced back
# to the port of its root clock. A port budget that counts from a register's clock pin gets
# that pin's arrival in the routed netlist added, since the wrapper's clocks start at the ports.
# The derates are left out, since the model was written with them in force, and the driving
# cell loses its library so that it is found at every corner.
proc wrapper_constraints {view_sdc wrapper_sdc arrivals} {
  set clock_ports {}
  set replaced {}
  set kept 0
  set dropped 0
  set out [open $wrapper_sdc w]
  foreach line [split [read_text $view_sdc] \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^\s*current_design\s} $line]} continue

    # drop the settings of replaced clocks, then rename them
    if {[regexp {^\s*(set_clock_uncertainty|set_propagated_clock)\s.*?\{?(\w+)\}?\]?\s*$} $line -> command clock]
        && [dict exists $replaced $clock]} {
      incr dropped
      continue
    }
    dict for {name root} $replaced {
      regsub -all "\\\{$name\\\}" $line "{$root}" line
    }

    # clocks
    if {[regexp {^\s*create_clock .*-name (\S+) .*\[get_ports \{(\S+)\}\]} $line -> name port]} {
      dict set clock_ports $name $port
    } elseif {[regexp {^\s*create_generated_clock .*-name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> name master]} {
      if {[regexp {\[get_pins \{[^\}]*\}\]\s*$} $line]} {
        dict set replaced $name $master
        incr dropped
        continue
      }
      regsub {\-source \[get_(pins|ports) \{[^\}]*\}\]} $line "-source \[get_ports {[dict get $clock_ports $master]}\]" line
    } elseif {[regexp {^\s*set_timing_derate\s} $line]} {
      incr dropped
      continue
    }

    # port budgets from a register's clock pin
    if {[regexp {^\s*(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line -> command delay middle pin rest]} {
      set arrival [dict get $arrivals $pin]
      if {$arrival eq {}} { set arrival {0.0 0.0} }
      lassign $arrival early late
      set side [expr {[string match "* -min *" " $middle "] ? "min" : "max"}]
      if {$command eq "set_input_delay"} {
        set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
      } else {
        set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
      }
      set line [format "%s %.4f %s%s" $command $delay $middle $rest]
    }
    regsub {\s-library \S+} $line "" line

    if {[string match {*get_pins*} $line]} {
      incr dropped
      continue
    }
    puts $out $line
    incr kept
  }
  close $out
  list $kept $dropped
}

# Write a wrapper that instantiates the block with each signal pin of its LEF abstract on a
# port of the same name.
proc write_wrapper {master file} {
  global top
  set buses {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set direction [string tolower [$term getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set names [lsort [dict keys $buses]]
  set out [open $file w]
  puts $out "module ${top}_wrapper ([join $names {, }]);"
  foreach name $names {
    set range ""
    set bits [lsort -integer [dict get $buses $name]]
    if {[llength $bits] > 0} { set range "\[[lindex $bits end]:[lindex $bits 0]\] " }
    puts $out "  [dict get $directions $name] $range$name;"
  }
  puts $out "  $top u_$top ("
  puts $out [join [lmap name $names { string cat "    ." $name "(" $name ")" }] ",\n"]
  puts $out "  );"
  puts $out "endmodule"
  close $out
  llength $names
}

# Routed netlist with the corner's SPEF
if {$::env(VIEW_READ) eq "netlist"} {
  set netlist [view_file $top.v]
  set spef [view_file ${top}_$corner.spef]
  set sdc [view_file ${top}_$mode.sdc]
  if {$failures > 0} finish

  # link the netlist with the corner's cells
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib $corner_files { read_liberty $lib }
  if {![read_view $top.v { read_verilog $netlist; link_design $top }]} finish
  report $top.v "[llength [get_cells *]] instances and [llength [get_nets *]] nets linked at $corner"

  # Annotate the wires. A driver whose net has no load has no wire either, so the SPEF has
  # nothing for it. Only a driver with loads and no parasitics counts as a failure, which a
  # SPEF that annotates nothing also gives.
  if {![read_view ${top}_$corner.spef { read_spef $spef }]} finish
  set annotation $check_dir/annotation_${mode}_$corner.txt
  report_parasitic_annotation -report_unannotated > $annotation
  set annotation_text [read_text $annotation]
  set unannotated {}
  foreach line [split [lindex [regexp -inline {Found \d+ unannotated drivers.*?(?=Found|$)} $annotation_text] 0] \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} { lappend unannotated $name }
  }
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial
  set loaded {}
  set dangling {}
  foreach name $unannotated {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    set loads 0
    if {$net ni {"" NULL}} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} { lappend loaded $name } else { lappend dangling $name }
  }
  set drivers [llength [get_ports -filter "direction == input"]]
  foreach net [get_nets *] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == output"]] > 0} { incr drivers }
  }
  set annotated [expr {$drivers - [llength $unannotated]}]
  set summary "$annotated of $drivers drivers annotated"
  if {[llength $loaded] > 0 || $partial > 0 || $annotated <= 0} {
    fail ${top}_$corner.spef "$summary, but [llength $loaded] drivers with loads have no parasitics and $partial have them in part (first [lindex [concat $loaded $dangling] 0])"
  } elseif {[llength $dangling] > 0} {
    report ${top}_$corner.spef "$summary, and [llength $dangling] dangling ones with no load and no wire, which the SPEF has nothing for (first [lindex $dangling 0])"
  } else {
    report ${top}_$corner.spef "$summary, every one"
  }

  # A view that names a library of another corner can't be read here. Count that, and read
  # a copy without the names, so that the rest is still checked.
  set sdc_text [read_text $sdc]
  set missing {}
  foreach {all library} [regexp -all -inline -- {-library (\S+)} $sdc_text] {
    if {[sta::find_liberty $library] eq "NULL" && $library ni $missing} { lappend missing $library }
  }
  if {[llength $missing] > 0} {
    fail ${top}_$mode.sdc "names [join $missing {, }], which is not loaded at $corner"
    set sdc $check_dir/${top}_${mode}_$corner.sdc
    set out [open $sdc w]
    puts $out [regsub -all {\s-library \S+} $sdc_text ""]
    close $out
  }

  # time the mode flat
  set_mode $mode
  define_scene $scene -mode $mode -liberty $corner_files
  if {![read_view ${top}_$mode.sdc { read_sdc -mode $mode $sdc }]} finish
  set setup [worst_path max $scene]
  set hold [worst_path min $scene]
  set output_setup [worst_path max $scene -to [all_outputs]]
  set output_hold [worst_path min $scene -to [all_outputs]]
  report ${top}_$mode.sdc "flat at $corner: setup [slack_text $setup]"
  report ${top}_$mode.sdc "flat at $corner: hold [slack_text $hold]"
  report ${top}_$mode.sdc "flat at $corner, to the outputs: setup [end_text $output_setup], hold [end_text $output_hold]"

  # measure the registers that the port budgets count from
  set reference_arrivals {}
  foreach {all clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]*)\}\]} [read_text $sdc]] {
    if {[dict exists $reference_arrivals $pin]} continue
    dict set reference_arrivals $pin [clock_arrival $pin $clock $scene]
    if {[dict get $reference_arrivals $pin] eq {}} {
      report ${top}_$mode.sdc "note: $clock has no timed arrival at $pin, so the budgets against it count from the ports"
    } else {
      report ${top}_$mode.sdc [format "%s at %s: %.1f to %.1f ps" $clock $pin {*}[dict get $reference_arrivals $pin]]
    }
  }

  # keep what the model session compares against
  set out [open $flat_file w]
  puts $out [list set reference_arrivals $reference_arrivals]
  puts $out [list set output_results [list $output_setup $output_hold]]
  puts $out [list set aclk_arrival [clock_arrival axi_aclk axi_aclk $scene]]
  close $out
  finish
}

# LEF abstract and the mode's Liberty model at the corner, in a wrapper
set lef [view_file $top.lef]
set model_name ${top}_${mode}_$corner.lib
set model [view_file $model_name]
set view_sdc [view_file ${top}_$mode.sdc]
if {![file exists $flat_file]} {
  fail $model_name "no arrivals from the routed netlist in $flat_file, so read the netlist first"
}
if {$failures > 0} finish
source $flat_file

# read the abstract
read_lef $tech_lef
foreach lef_file $cell_lefs { read_lef $lef_file }
if {![read_view $top.lef { read_lef $lef }]} finish
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail $top.lef "holds no macro $top"
  finish
}
set signal_pins 0
set supply_pins 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} { incr supply_pins } else { incr signal_pins }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
report $top.lef [format "macro %s, %.3f x %.3f um, %d signal and %d supply pins" $top \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  $signal_pins $supply_pins]

# link the wrapper against the model, with the kit's cells for the port drivers
set wrapper $check_dir/${top}_wrapper.v
set ports [write_wrapper $master $wrapper]
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
if {![read_view $model_name { read_liberty $model }]} finish
if {![read_view $model_name { read_verilog $wrapper; link_design ${top}_wrapper }]} finish
report $model_name "cell $top linked in ${top}_wrapper, [llength [get_ports *]] port bits on $ports ports"

# constrain the wrapper with the mode's view constraints
set wrapper_sdc $check_dir/${top}_wrapper_${mode}_$corner.sdc
set_mode $mode
define_scene $scene -mode $mode -liberty [concat [dict get $corner_libs $corner] $model]
if {![read_view ${top}_$mode.sdc {
  lassign [wrapper_constraints $view_sdc $wrapper_sdc $reference_arrivals] kept dropped
  read_sdc -mode $mode $wrapper_sdc
}]} finish

# run the parent's checks
set setup_report $check_dir/check_setup_${mode}_$corner.txt
check_setup -verbose > $setup_report
report_checks -scenes $scene -path_delay min_max -group_path_count 3 > $check_dir/checks_${mode}_$corner.txt
set unconstrained 0
set warnings 0
foreach line [split [read_text $setup_report] \n] {
  if {[string match Warning:* $line]} { incr warnings }
  regexp {There (?:is|are) (\d+) unconstrained endpoints} $line -> unconstrained
}
report ${top}_$mode.sdc "check_setup: $warnings warnings, $unconstrained unconstrained endpoints, $kept commands kept, $dropped dropped"

# worst paths at the wrapper's ports, and those to the outputs against the flat netlist
report ${top}_$mode.sdc "model at $corner: setup [slack_text [worst_path max $scene]]"
report ${top}_$mode.sdc "model at $corner: hold [slack_text [worst_path min $scene]]"
foreach side {max min} name {setup hold} flat $output_results {
  set path [worst_path $side $scene -to [all_outputs]]
  report ${top}_$mode.sdc "$name to the outputs at $corner: model [end_text $path], flat [end_text $flat]"
}

# Compare the forwarded clock at its pin. A generated clock that its master does not reach
# arrives at 0.
set model_aclk [clock_arrival axi_aclk axi_aclk $scene]
set model_reached [expr {$model_aclk ne {} && [lindex $model_aclk 1] != 0}]
set flat_reached [expr {$aclk_arrival ne {} && [lindex $aclk_arrival 1] != 0}]
if {$model_reached && $flat_reached} {
  report ${top}_$mode.sdc [format "axi_aclk at its pin at %s: model %.1f ps, flat %.1f ps (late)" $corner \
    [lindex $model_aclk 1] [lindex $aclk_arrival 1]]
} else {
  report ${top}_$mode.sdc "axi_aclk at its pin at $corner: not reached in the [expr {$model_reached ? "netlist" : "model"}]"
}
finish
