# ECO stage

source flow/setup.tcl
read_libraries
set base_dir $::env(BASE_DIR)
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

puts "eco: [llength [$block getInsts]] cells and [llength [$block getNets]] nets in $base_dir/final.odb"

# Find a register by its RTL name. Synthesis appends the flop kind after a dollar sign, and the
# database escapes the brackets of the bit index.
proc find_register {rtl_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$rtl_name\$" $name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] cells match register $rtl_name" }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
  }
  error "eco: [$inst getName] drives no net"
}

proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

proc is_register {master} {
  return [expr {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]] ||
                [string match ICG* [$master getName]] || [string match DHL* [$master getName]] || [string match DLL* [$master getName]]}]
}

proc is_repeater {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# List the registers behind a clock gate, through the buffers of its tree.
proc gated_registers {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[is_repeater [$inst getMaster]]} {
        lappend pending [output_net $inst]
      } else {
        lappend found [plain_name $inst]
      }
    }
  }
  return $found
}

# List the register and macro pins that a cell input reaches through logic, as {cell pin}. The
# enable of a clock gate counts as a pin of each register behind the gate.
# Scan pins are named apart, because a scan chain that passes a register stays as it is.
proc endpoints {start_pin} {
  set found {}
  set seen {}
  set pending [list $start_pin]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set inst [$pin getInst]
    if {[dict exists $seen [$inst getName]]} continue
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && [[$pin getMTerm] getName] eq "ENA"} {
      foreach register [gated_registers $inst] { lappend found [list $register ENA] }
      continue
    }
    if {[is_register $master]} {
      lappend found [list [plain_name $inst] [[$pin getMTerm] getName]]
      continue
    }
    dict set seen [$inst getName] 1
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal]} { lappend pending $load }
      }
    }
  }
  return $found
}

# Take the fill and decap cells of the gate's implant nearest to a point, as {distance cell}.
proc gaps_near {x y vt} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp "^(DECAP|FILLER).*_ASAP7_75t_$vt\$" $master]} continue
    lassign [$inst getLocation] left bottom
    lappend found [list [expr {abs($left - $x) + abs($bottom - $y)}] $inst]
  }
  return [lsort -integer -index 0 $found]
}

# Place a new cell in the nearest gap that is wide enough. The fill or decap cell there is
# removed, and the rest of the gap is filled again at the end.
proc place_in_gap {inst x y} {
  global removed_fill
  set master [$inst getMaster]
  set vt [lindex [split [$master getName] _] end]
  foreach entry [gaps_near $x $y $vt] {
    set gap [lindex $entry 1]
    if {[[$gap getMaster] getWidth] < [$master getWidth]} continue
    lassign [$gap getLocation] left bottom
    set orient [$gap getOrient]
    set gap_name [$gap getName]
    lappend removed_fill "$gap_name [[$gap getMaster] getName]"
    odb::dbInst_destroy $gap
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    puts [format "eco: placed %s (%s) at %.3f %.3f um in place of %s, %.2f um from the aim" [$inst getName] \
      [$master getName] [expr {$left / 1000.0}] [expr {$bottom / 1000.0}] $gap_name [expr {[lindex $entry 0] / 1000.0}]]
    return
  }
  error "eco: no gap for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# centre of a set of pins, in database units
proc pins_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Return the worst slack, in ps, of the paths through the new cells in every scene.
proc changed_slack {delay} {
  global added_cells
  set pins [lmap cell $added_cells { get_pins [$cell getName]/Y }]
  set worst 1e9
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -through $pins -path_delay $delay -scene [$scene name] -group_path_count 1] {
      set slack [get_property $path slack]
      if {$slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

proc report_changed {label} {
  puts [format "eco: %s, changed paths setup %.1f ps, hold %.1f ps" $label [changed_slack max] [changed_slack min]]
}

# Route the edited nets. Their old wires go first, so that the router draws them from their pins,
# and every other wire is loaded as it stands.
proc route_changed {} {
  global changed_nets touched_nets reports signal_layers top_signal_layer
  set touched_nets [lsort -unique $touched_nets]
  foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  puts "eco: global routes renewed for [llength $touched_nets] nets: [join [lmap net $touched_nets {$net getName}] {, }]"
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1
  lappend changed_nets {*}$touched_nets
  set touched_nets {}
}

# Time the routed wires. The extraction reaches the timer only through a SPEF file.
proc time_routed {} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
  read_spef $build_dir/final.spef
}

# Keep the global routes of the released layout, and reroute only the nets edited below.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set touched_nets {}
set changed_nets {}
set added_cells {}
set removed_fill {}

# Make the change. The change file edits the netlist by name, places each new cell with
# place_in_gap, and appends the new cells to added_cells and the edited nets to touched_nets.
# The first added cell is the one whose paths the repair rounds below mend.
puts "eco: change file $::env(ECO_CHANGE)"
source $::env(ECO_CHANGE)
if {![llength $added_cells]} { error "eco: the change file added no cell" }
global_connect
route_changed
time_routed
report_changed "routed"

# Repair the changed paths in rounds. A setup miss takes a faster implant of the gate's footprint
# first, then a repeater halfway between the driver and the loads; a hold miss takes a delay
# buffer beside the loads, in series with any buffer before it. Each buffer is routed at once. A
# round that does not improve the slack it repairs, or that brings the other under its target,
# is undone, and the rounds end there. The changed paths must meet ECO_SETUP_TARGET_PS and
# ECO_HOLD_TARGET_PS, 0 unless set; a higher target exercises the rounds on a layout that meets
# timing.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET_PS)] ? $::env(ECO_SETUP_TARGET_PS) : 0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET_PS)] ? $::env(ECO_HOLD_TARGET_PS) : 0}]
puts [format "eco: changed paths must meet setup %.1f ps and hold %.1f ps" $setup_target $hold_target]

# Put a buffer between a net and its loads, and return {buffer new_net loads}.
proc insert_buffer_before_loads {net master_name name x y} {
  global block added_cells touched_nets
  set loads [lmap pin [$net getITerms] { if {![$pin isInputSignal]} continue; set pin }]
  global_route -start_incremental
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  $buffered setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach pin $loads {
    $pin disconnect
    $pin connect $buffered
  }
  place_in_gap $buffer $x $y
  global_connect
  lappend added_cells $buffer
  lappend touched_nets $net $buffered
  route_changed
  return [list $buffer $buffered $loads]
}

# Take a buffer out again: its loads go back to the net that fed it.
proc remove_buffer {net buffer buffered loads} {
  global added_cells touched_nets changed_nets
  global_route -start_incremental
  foreach pin $loads {
    $pin disconnect
    $pin connect $net
  }
  set added_cells [lsearch -all -inline -not -exact $added_cells $buffer]
  set changed_nets [lsearch -all -inline -not -exact $changed_nets $buffered]
  puts "eco: removed [$buffer getName] and [$buffered getName]"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffered
  lappend touched_nets $net
  route_changed
}

set implants {R L SL}
set gate [lindex $added_cells 0]
set load_net [[$gate findITerm Y] getNet]
for {set round 1} {$round <= 4} {incr round} {
  set setup [changed_slack max]
  set hold [changed_slack min]
  if {$setup >= $setup_target && $hold >= $hold_target} break
  set repair [expr {$setup < $setup_target ? "setup" : "hold"}]
  set implant [lindex [split [[$gate getMaster] getName] _] end]
  set inserted {}
  if {$repair eq "setup" && $implant ne "SL"} {
    set before [[$gate getMaster] getName]
    set faster [regsub {_[A-Z]+$} $before _[lindex $implants [expr {[lsearch $implants $implant] + 1}]]]
    replace_cell [$gate getName] $faster
    puts "eco: round $round, sized [$gate getName] to $faster"
  } else {
    set loads [lmap pin [$load_net getITerms] { if {![$pin isInputSignal]} continue; set pin }]
    lassign [pins_centre $loads] load_x load_y
    if {$repair eq "setup"} {
      lassign [pins_centre [list [$load_net getFirstOutput]]] driver_x driver_y
      set inserted [insert_buffer_before_loads $load_net BUFx4_ASAP7_75t_R [$gate getName]_buffer$round \
        [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
    } else {
      set inserted [insert_buffer_before_loads $load_net $hold_buffer [$gate getName]_buffer$round $load_x $load_y]
    }
    puts "eco: round $round, added [[[lindex $inserted 0] getMaster] getName] [[lindex $inserted 0] getName] for $repair ahead of [llength [lindex $inserted 2]] loads"
  }
  time_routed
  set new_setup [changed_slack max]
  set new_hold [changed_slack min]
  report_changed "round $round"
  if {$repair eq "setup"} {
    set kept [expr {$new_setup > $setup && ($new_hold >= $hold_target || $hold < $hold_target)}]
  } else {
    set kept [expr {$new_hold > $hold && $new_setup >= $setup_target}]
  }
  if {$kept} {
    if {[llength $inserted]} { set load_net [lindex $inserted 1] }
    continue
  }
  if {[llength $inserted]} {
    remove_buffer $load_net {*}$inserted
  } else {
    replace_cell [$gate getName] $before
    puts "eco: sized [$gate getName] back to $before"
  }
  time_routed
  report_changed "round $round undone, since it did not help $repair or broke the other"
  break
}
set antenna_nets [check_antennas -report_file $reports/eco_antenna.txt]
if {$antenna_nets} { error "eco: $antenna_nets nets break the antenna rules" }

# Fill what is left of the gaps, with names of their own.
set fill_cells {}
foreach tag $vt_tags {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${name}_ASAP7_75t_$tag }
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
puts "eco: [expr {[llength [$block getInsts]] - $before}] fill cells added, [llength $removed_fill] removed: [join $removed_fill {, }]"
puts "eco: [llength $added_cells] logic cells added: [join [lmap cell $added_cells {string cat [$cell getName] { } [[$cell getMaster] getName]}] {, }]"
puts "eco: [llength [lsort -unique $changed_nets]] nets routed again: [join [lsort -unique [lmap net $changed_nets {$net getName}]] {, }]"

save_stage final

# Report the extracted timing. The step fails if a changed path misses setup or hold.
time_routed
report_scenes $reports/eco_wns.txt
report_checks -through [lmap cell $added_cells { get_pins [$cell getName]/Y }] -path_delay min_max -format full_clock -fields {capacitance slew fanout} > $reports/eco_paths.txt
report_changed "final"
if {[changed_slack max] < $setup_target || [changed_slack min] < $hold_target} {
  error "eco: a changed path misses its target after routing"
}
