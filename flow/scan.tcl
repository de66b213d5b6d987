# Scan insertion

# Replace each plain flop on the rising edge of a scan domain's clock by the scan flop of the
# same size and Vt. Both give QN, so the function is unchanged. The clock mux flops and the reset
# synchronizers stay out of the chains.
proc scan_domain_flops {} {
  global block scan_chains
  set found {}
  dict for {clock count} $scan_chains {
    foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[regexp {^(DFFHQN|SDFH)x[1-4]_} [[$inst getMaster] getName]]} { dict set found [$inst getName] $clock }
    }
  }
  return $found
}

proc swap_scan_flops {} {
  global block
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  dict for {name clock} [scan_domain_flops] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} [$master getName] -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan_inst }
    incr count
  }
  set others [expr {[llength [all_registers -edge_triggered -cells]] - $count}]
  puts "scan: $count flops swapped, $others registers left out"
  connect_gate_test_enables
}

# Synthesis ties the test enable of every clock gate that it infers low. Connect those to
# scan_en, as the instantiated entry gates are, so that shift clocks every scan flop and capture
# tests each gate's enable. The two leg gates of the core clock mux keep scan_mode.
proc connect_gate_test_enables {} {
  global block
  set scan_enable [[$block findBTerm scan_en] getNet]
  set scan_mode [[$block findBTerm scan_mode] getNet]
  set count 0
  set tied {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable || $net eq $scan_mode} continue
    if {$net ne "NULL"} {
      $test_enable disconnect
      lappend tied $net
    }
    $test_enable connect $scan_enable
    incr count
  }
  foreach net [lsort -unique $tied] { remove_dead_logic $net }
  puts "scan: $count inferred clock gates get scan_en as test enable"
}

# Stitch the chains by location: 6 chains over the core_clk flops, one over nfi_clk and one over
# pclk, each domain alone. Each chain takes a vertical slice of its flops and runs down one half
# of the slice and back up the other, so that both ends lie near the scan pins on the north edge.
proc chain_order {insts} {
  global dbu
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set points [lsort -real -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $points $half end]]
  lmap point [concat $down $up] { lindex $point 0 }
}

proc connect_chain {index insts} {
  global block sync_first_stage_pattern
  # End no chain on a synchronizer's first stage, whose output must reach only the second stage.
  set last [lindex $insts end]
  if {[string match $sync_first_stage_pattern [$last getName]]} {
    set insts [linsert [lrange $insts 0 end-1] 0 $last]
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $insts {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # Drive the scan output from the last flop, and drop the tie logic that held it low.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  remove_dead_logic $tied
}

proc remove_dead_logic {net} {
  global block
  set names [list [$net getName]]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} { incr loads } else { lappend drivers [$pin getInst] }
    }
    if {$loads} continue
    foreach inst $drivers {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend names [[$pin getNet] getName] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

proc stitch_scan_chains {} {
  global block scan_chains
  set domains [scan_domain_flops]
  set index 0
  dict for {clock count} $scan_chains {
    set flops {}
    dict for {name domain} $domains {
      if {$domain ne $clock} continue
      set inst [$block findInst $name]
      lappend flops [list $inst [lindex [$inst getLocation] 0]]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    for {set slice 0} {$slice < $count} {incr slice} {
      set first [expr {$slice * $total / $count}]
      set last [expr {($slice + 1) * $total / $count - 1}]
      set members [lmap entry [lrange $flops $first $last] { lindex $entry 0 }]
      connect_chain $index [chain_order $members]
      puts "scan: chain $index on $clock, [llength $members] flops"
      incr index
    }
  }
}
