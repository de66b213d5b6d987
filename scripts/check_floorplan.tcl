# Floorplan and scan check

source flow/settings.tcl
source flow/spares.tcl
set def_file $::env(DEF_FILE)
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# flow settings against the targets
puts "settings"
check [expr {$core_sites == 5115 && $core_rows == 506}] "outline of release 1.1 kept, $core_sites sites by $core_rows rows"
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  regexp {^M(\d+)-M(\d+)$} $range -> lowest highest
  check [expr {$lowest >= 1 && $highest <= 7}] "$name layers $range within M1-M7"
}
check [expr {$scan_chains eq {core_clk 6 nfi_clk 1 pclk 1}}] "6 chains on core_clk, 1 on nfi_clk, 1 on pclk"

puts "reading $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]

# outline and, before placement, the starting utilization
puts "outline"
set ratio [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($ratio - 2.0) <= 0.05}] [format "die %.1f x %.1f um, ratio %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]
set area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock] && [$inst isPlaced]} { incr placed_cells }
}
set fill [expr {100.0 * $area / [microns [$core dx]] / [microns [$core dy]]}]
if {$placed_cells == 0} {
  puts [format "  note  utilization before the spare cells %.1f%%" $fill]
} else {
  puts [format "  note  utilization after placement %.1f%%" $fill]
}

# macros: columns of register files by the west edge, staging rows along the north and south
# edges, descriptor SRAMs at the east ends, pins toward the logic
puts "macros"
set fifo_limit [expr {$core_left + 0.2 * ($core_right - $core_left)}]
set middle [expr {($core_bottom + $core_top) / 2}]
set rows {north {} south {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  set x [microns [$box xMin]]
  set top [microns [$box yMax]]
  set bottom [microns [$box yMin]]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  if {$master eq "fakeregfile_64x64"} {
    set north [expr {[string match *input_fifo* $name] ? 1 : 0}]
    set half_ok [expr {$north ? $bottom > $middle : $top < $middle}]
    check [expr {$x < $fifo_limit && $half_ok && $orient eq "MY"}] \
      [format "%s at x %.1f, y %.1f-%.1f, %s: west, %s half, pins east" $name $x $bottom $top $orient [expr {$north ? "north" : "south"}]]
  } else {
    set row [expr {$bottom > $middle ? "north" : "south"}]
    set edge_ok [expr {$row eq "north" ? $core_top - $top < 6.0 : $bottom - $core_bottom < 6.0}]
    check $edge_ok [format "%s along the %s edge (y %.1f-%.1f)" $name $row $bottom $top]
    dict lappend rows $row [list $x $inst]
  }
}
foreach row {north south} {
  set entries [lsort -real -index 0 [dict get $rows $row]]
  set insts [lmap entry $entries { lindex $entry 1 }]
  check [expr {[llength $insts] == 5}] "$row row has 4 staging banks and a descriptor SRAM"
  set last [lindex $insts end]
  check [expr {[string match *scheduler* [$last getName]] && [$last getOrient] eq "MY"}] \
    "[$last getName] closes the $row row, pins east"
  # each bank's pin edge (west for R0, east for MY) faces a channel of at least 6 um
  foreach inst [lrange $insts 0 end-1] {
    set box [$inst getBBox]
    set gap 1e9
    foreach other $insts {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$inst getOrient] eq "MY" && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {min($gap, [microns [expr {[$other_box xMin] - [$box xMax]}]])}]
      }
      if {[$inst getOrient] eq "R0" && [$other_box xMax] <= [$box xMin]} {
        set gap [expr {min($gap, [microns [expr {[$box xMin] - [$other_box xMax]}]])}]
      }
    }
    check [expr {[$inst getOrient] in {R0 MY} && $gap >= 6.0}] \
      [format "%s %s, pins face a channel of %.1f um" [$inst getName] [$inst getOrient] $gap]
  }
}

# keep-outs: no row and no cell within the halo of a macro
puts "keep-outs"
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round(($macro_halo - 0.01) * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} { incr intruders }
  }
}
check [expr {$intruders == 0}] "no placement row within $macro_halo um of a macro ($intruders found)"

# pins: sides and layers
puts "pins"
set sides {}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : $y >= [$die yMax] - 1000 ? "north" : "south"}]
  dict incr sides $side
  if {[regexp {^(wp_in_|wp_out_|rr_in_)} $name]} {
    set wanted west
  } elseif {[regexp {^(axi_|rr_out_)} $name]} {
    set wanted east
  } else {
    set wanted north
  }
  set layers [expr {$wanted eq "north" ? {M5 M7} : {M4 M6}}]
  if {$side ne $wanted || $layer ni $layers} { lappend wrong "$name on $side $layer" }
}
check [expr {![llength $wrong]}] "every pin on its edge and layer ([dict get $sides west] west, [dict get $sides east] east, [dict get $sides north] north) [lrange $wrong 0 5]"
check [expr {![dict exists $sides south]}] "no pin on the south edge"

# signal wires stay on M1-M7; M8 and M9 carry only supplies
puts "layers"
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT} continue
    if {[scan [[$decoder getLayer] getName] M%d number] == 1 && $number > 7} { incr high }
  }
}
check [expr {$high == 0}] "no signal wire above M7 ($high found)"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { dict set supply_layers [[$shape getTechLayer] getName] 1 }
    }
  }
}
check [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] "supply mesh on M8 and M9 ([lsort [dict keys $supply_layers]])"

# scan chains, once they are stitched: each from scan_in[i] to scan_out[i] through SI and QN,
# on one clock domain, and not ending on a synchronizer's first stage
proc clock_roots {pin} {
  # the clock ports behind a clock pin, through buffers, gates and the clock mux
  set found {}
  set queue [list [$pin getNet]]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 200} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ni {scan_clk scan_mode}} { dict set found [$bterm getName] 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend queue [[$inst findITerm CLK] getNet]
    } elseif {![regexp {^(DFF|SDF)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend queue [$input getNet] }
      }
    }
  }
  lsort [dict keys $found]
}

# Spare flops are in no chain and their scan enable is tied low until an ECO uses them.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match $spare_pattern [$inst getName]]} {
    incr spare_flops
  } else {
    lappend scan_flops $inst
  }
}
puts "scan: [llength $scan_flops] scan flops, $spare_flops spare flops left out"
if {[llength $scan_flops]} {
  # every scan enable comes from the scan_en port through buffers and inverter pairs
  set enables {}
  foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} { dict set enables [$net getName] $net }
  }
  set tree_ok 1
  dict for {name net} $enables {
    set hops 0
    while {![llength [$net getBTerms]] && $hops < 32} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
        if {$tree_ok} { puts "  note  scan enable passes [[[$driver getInst] getMaster] getName]" }
        set tree_ok 0
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr hops
    }
    if {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} { set tree_ok 0 }
  }
  check $tree_ok "scan enable of every scan flop buffered from scan_en ([dict size $enables] nets)"
}
if {$placed_cells == 0} {
  puts "  note  chains are stitched after the first placement"
} else {
set visited 0
set domains {}
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set length 0
  set roots {}
  set last ""
  set reached ""
  # walk back from the scan output through QN and SI, across buffers
  while {$length < 100000} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set reached [$bterm getName] } }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$last eq ""} { set last [$inst getName] }
      incr length
      dict set roots [join [clock_roots [$inst findITerm CLK]] +] 1
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} break
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      puts "  note  chain $index passes $master ([$inst getName])"
      break
    }
  }
  incr visited $length
  set root_names [dict keys $roots]
  dict set domains $index $root_names
  check [expr {$reached eq "scan_in\[$index\]" && $length > 0}] "chain $index: $length flops from $reached"
  check [expr {[llength $root_names] == 1}] "chain $index on one clock root ($root_names)"
  check [expr {![string match $sync_first_stage_pattern $last]}] "chain $index ends on $last, no synchronizer first stage"
}
check [expr {$visited == [llength $scan_flops]}] "every scan flop in a chain ($visited of [llength $scan_flops])"
set core_roots [lsort -unique [concat {*}[lmap index {0 1 2 3 4 5} { dict get $domains $index }]]]
check [expr {$core_roots eq "clk_lp+clk_sys"}] "chains 0 to 5 on the core clock ($core_roots)"
check [expr {[dict get $domains 6] eq "nfi_clk"}] "chain 6 on nfi_clk"
check [expr {[dict get $domains 7] eq "pclk"}] "chain 7 on pclk"
}

# spare groups: contents, tied inputs, open outputs, reach and share of the cell area
puts "spares"
# Fill, decap and tap cells count neither as cell area nor as cells to reach.
proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}
set groups {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set inst_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $inst_area}]
  if {[regexp {^spare_g(\d+)_} [$inst getName]] && [string match $spare_pattern [$inst getName]]} {
    dict lappend groups [lindex [split [$inst getName] _] 1] $inst
    set spare_area [expr {$spare_area + $inst_area}]
  }
}
if {$placed_cells == 0} {
  check [expr {[dict size $groups] == 0}] "no spare group before placement ([dict size $groups] found)"
} else {
  set expected [lsort [lmap entry [concat [spare_masters $spare_gate_row] [spare_masters $spare_flop_row]] { lindex $entry 2 }]]
  set wrong_contents {}
  set wrong_pins {}
  set centres {}
  dict for {group members} $groups {
    set masters [lsort [lmap inst $members { [$inst getMaster] getName }]]
    if {$masters ne $expected} { lappend wrong_contents $group }
    set tie [$block findInst spare_${group}_tielo]
    set tie_net [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm [lindex $tie_low 1]] getNet]}]
    set x0 1e30
    set y0 1e30
    set x1 -1e30
    set y1 -1e30
    foreach inst $members {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      if {$inst eq $tie} continue
      foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        set net [$pin getNet]
        if {[$pin isInputSignal]} {
          set ok [expr {$tie_net ne "NULL" && $net eq $tie_net}]
        } else {
          set ok [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}]
        }
        if {!$ok} { lappend wrong_pins "[$inst getName]/[[$pin getMTerm] getName]" }
      }
    }
    if {$tie_net ne "NULL"} {
      foreach pin [$tie_net getITerms] {
        if {[lsearch -exact $members [$pin getInst]] < 0} { lappend wrong_pins "[$tie_net getName] reaches [[$pin getInst] getName]" }
      }
    }
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  check [expr {[dict size $groups] > 0 && ![llength $wrong_contents]}] \
    "[dict size $groups] spare groups, each of [llength $expected] cells ([llength $wrong_contents] differ) [lrange $wrong_contents 0 3]"
  check [expr {![llength $wrong_pins]}] "spare inputs tied low in their group, outputs open ([llength $wrong_pins] pins differ) [lrange $wrong_pins 0 3]"

  # nearest group of every standard cell, searched in bins as wide as the reach
  set bin [expr {$spare_reach * $dbu}]
  set bins {}
  foreach centre $centres {
    lassign $centre x y
    dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] $centre
  }
  set farthest 0.0
  set farthest_cell ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [physical_only [$inst getMaster]] || [string match $spare_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e30
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {int($x / $bin) + $dx}] [expr {int($y / $bin) + $dy}]]
        if {![dict exists $bins $key]} continue
        foreach centre [dict get $bins $key] {
          set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
      }
    }
    if {$nearest > $bin} {
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  set farthest [expr {min($farthest, 1e9) / $dbu}]
  check [expr {[llength $centres] && $farthest <= $spare_reach}] \
    [format "every cell within %.0f um of a spare group (farthest %.1f um, %s)" $spare_reach $farthest $farthest_cell]
  set share [expr {100.0 * $spare_area / $cell_area}]
  check [expr {$share >= 0.7 && $share <= 1.5}] \
    [format "spare cells %.1f um2, %.2f%% of %.1f um2 of cells (0.7%% to 1.5%%)" $spare_area $share $cell_area]

  # starting utilization of the floorplan beside this DEF, with the spare cells added
  set floorplan_def [file join [file dirname $def_file] floorplan.def]
  set start_area 0.0
  set components 0
  if {[file readable $floorplan_def]} {
    set db [ord::get_db]
    set masters {}
    set in_components 0
    set channel [open $floorplan_def]
    while {[gets $channel line] >= 0} {
      if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
      if {[string match "END COMPONENTS*" $line]} break
      if {!$in_components || ![regexp {^\s*- \S+ (\S+)} $line -> name]} continue
      if {![dict exists $masters $name]} {
        set master [$db findMaster $name]
        dict set masters $name [expr {$master eq "NULL" || [string match TAPCELL* $name] ? 0.0 : [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
      set start_area [expr {$start_area + [dict get $masters $name]}]
      incr components
    }
    close $channel
  }
  set start_fill [expr {100.0 * ($start_area + $spare_area) / [microns [$core dx]] / [microns [$core dy]]}]
  set text [format "starting utilization with the spare cells %.1f%% (62%% to the nearest point; %d components of %s)" \
    $start_fill $components $floorplan_def]
  if {[info exists ::env(CHECK_UTILIZATION)]} {
    # read the utilization row of the pending list, whose figure stands as [figure N%]
    set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
    set row ""
    set listed ""
    if {[file readable $pending_file]} {
      set channel [open $pending_file]
      foreach line [split [read $channel] "\n"] {
        regexp {^utilization\s+(.*)$} $line -> row
      }
      close $channel
    }
    if {$row ne "" && ![regexp {\[figure (\d+(?:\.(\d+))?)%\]} $row -> listed decimals]} {
      check 0 "utilization in $pending_file gives no figure"
    }

    # A listed miss is open while the figure, rounded as in the row, lies between the row's and 62%.
    if {$components == 0 || round($start_fill) == 62 || $listed eq ""} {
      check [expr {$components > 0 && round($start_fill) == 62}] $text
    } else {
      set measured [format "%.*f" [string length $decimals] $start_fill]
      if {$listed < 62 ? $measured >= $listed && $measured < 62 : $measured <= $listed && $measured > 62} {
        puts "  open  $text (listed as utilization with $listed%)"
      } else {
        check 0 "$text, worse than the $listed% listed as utilization"
      }
    }
  } elseif {$components > 0} {
    puts "  note  $text, judged by make check-utilization"
  } else {
    check 0 $text
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
