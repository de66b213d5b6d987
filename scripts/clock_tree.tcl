# Clock skew and insertion delay check

source flow/settings.tcl
set def_file $::env(DEF_FILE)
set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0
set skew_limit 60.0
set insertion_limit 380.0
set chain_limit 85.0
set tree_limit 295.0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# Read the layout and time it in one mode at one corner. With several corners in one session
# the generated clocks take the first corner's source latency at every corner.
puts "reading $def_file in mode $mode at $corner"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] { read_liberty $lib }
read_sdc [dict get $mode_constraints $mode]
source $rc_file

# Propagate the clocks ahead of the parasitics, because the placement estimate skips the nets
# of a clock that is still ideal.
set_propagated_clock [all_clocks]

# extract routed wires, or estimate them from the placement with clock wires on their layer
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "parasitics: extracted from the routed wires"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # The extraction stays in the database until it is read back as SPEF, and the timing tool
  # would time every wire as ideal until then.
  set spef_file [file rootname $def_file]_clocks_${mode}_$corner.spef
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  puts "parasitics: estimated from the placement"
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# check that the leaf clock nets carry wire capacitance
set scene [sta::cmd_scene]
set leaf_nets {}
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
  dict set leaf_nets [get_full_name $net] $net
}
set wired 0
set wire_cap 0.0
foreach net [dict values $leaf_nets] {
  set cap [$net wire_capacitance $scene max]
  if {$cap > 0} { incr wired }
  set wire_cap [expr {$wire_cap + $cap}]
}
puts [format "parasitics: %d of %d leaf clock nets with wire, %.1f fF in all" $wired [dict size $leaf_nets] \
  [expr {$wire_cap * 1e15}]]
check [expr {$wired > [dict size $leaf_nets] / 2}] "clock wires timed with their parasitics"

# run the full search once, so that every pin holds its arrivals
worst_slack -max

# Return the late (or early) arrival in ps of a clock's rising edge at a pin, or nothing.
proc arrival {pin clock {side max}} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

# Return {pin latency ...} over the rising-edge flops of a clock. SRAMs and clock gates are left
# out, since neither is a leaf of the balanced tree.
proc flop_latencies {clock {side max}} {
  global macro_masters
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property [get_property $cell liberty_cell] name]
    if {$master in $macro_masters || [string match ICG* $master]} continue
    set time [arrival $pin $clock $side]
    if {$time ne ""} { dict set found [get_full_name $pin] $time }
  }
  return $found
}

proc spread {pins} {
  set ranked [lsort -real -stride 2 -index 1 $pins]
  list [lindex $ranked 1] [lindex $ranked end] [lindex $ranked 0] [lindex $ranked end-1]
}

proc mean {pins} {
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

# the core clock through the mux leg of this mode, then the nfi and APB clocks
set leg [dict get {full clk_sys low clk_lp} $mode]
set chain [arrival [get_pins u_clock_mux.leg_or.or_cell/Y] core_clk]
set means {}
foreach {clock source skew_limited} [list core_clk $leg 1 nfi_clk nfi_clk 1 pclk pclk 0] {
  puts "$clock from $source"
  set pins [flop_latencies $clock]
  if {![dict size $pins]} {
    check 0 "$clock has no timed flop"
    continue
  }
  lassign [spread $pins] early late first last
  dict set means $clock [mean $pins]
  set skew [expr {$late - $early}]
  check [expr {$late <= $insertion_limit}] [format "%d flops at %.1f to %.1f ps, insertion %.1f ps (at most %.0f)" \
    [dict size $pins] $early $late $late $insertion_limit]
  if {$skew_limited} {
    check [expr {$skew <= $skew_limit}] [format "skew %.1f ps (at most %.0f), from %s to %s" $skew $skew_limit $first $last]
  } else {
    puts [format "  note  skew %.1f ps" $skew]
  }

  # The mean midway between early and late arrivals is the figure that sign-off reports.
  set midway [expr {([mean [flop_latencies $clock min]] + [dict get $means $clock]) / 2}]
  puts [format "  note  mean latency %.1f ps late, %.1f ps midway between early and late" \
    [dict get $means $clock] $midway]
  if {$clock ne "core_clk"} continue
  if {$chain eq ""} {
    check 0 "$leg does not reach the mux output"
    continue
  }
  check [expr {$chain <= $chain_limit}] [format "mux chain %.1f ps (at most %.0f)" $chain $chain_limit]
  set tree [expr {$late - $chain}]
  check [expr {$tree <= $tree_limit}] [format "tree %.1f ps (at most %.0f)" $tree $tree_limit]
}

# SRAM clock pins and the forwarded AXI clock, against the mean flop latency of their clock
puts "SRAMs and forwarded clock"
set offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {![string match *clk $name]} continue
    set pin [sta::find_pin "[$inst getName]/$name"]
    foreach clock {core_clk nfi_clk} {
      set time [arrival $pin $clock]
      if {$time eq "" || ![dict exists $means $clock]} continue
      set offset [expr {$time - [dict get $means $clock]}]
      dict lappend offsets $clock $offset
      puts [format "        %s/%s %.1f ps, %+.1f ps from the mean of %s" [$inst getName] $name $time $offset $clock]
    }
  }
}
dict for {clock values} $offsets {
  puts [format "  note  %d SRAM clock pins on %s at %+.1f to %+.1f ps from the mean of its flops" [llength $values] \
    $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# axi_aclk is generated at the mux output, its source pin
set forwarded [arrival [sta::find_pin axi_aclk] axi_aclk]
if {$forwarded ne "" && $chain ne "" && [dict exists $means core_clk]} {
  puts [format "  note  axi_aclk at its pin %.1f ps, %.1f ps after its source pin, %+.1f ps from the mean of core_clk" \
    $forwarded [expr {$forwarded - $chain}] [expr {$forwarded - [dict get $means core_clk]}]]
} else {
  check 0 "axi_aclk is not reached from core_clk"
}

if {$failures} {
  puts "clock tree: $failures checks failed"
  exit 1
}
puts "clock tree: all checks passed"
