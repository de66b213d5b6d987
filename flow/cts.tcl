# Clock tree

source flow/setup.tcl
read_libraries
read_db $build_dir/placed.odb
read_constraints
set block [ord::get_db_block]

# time clock wires on the low-resistance layer that the tree is routed on
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the axi_aclk port buffer off the mux net. It is fed from a leaf of the tree below.
set forward [[lindex [[[$block findBTerm axi_aclk] getNet] getITerms] 0] getInst]
set forward_input [$forward findITerm A]
$forward_input disconnect

# Build one tree for each test mux, and one for both legs of the core clock mux. Clock cells
# are SLVT, so the tree fits its insertion budget.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_skew_aim 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_aim -no_gate_clones
report_cts -out_file $build_dir/reports/cts_tree.txt

# Return the clock net that drives a register's clock pin, if the register is fed through tree
# buffers alone from the given root, so that nothing is hung behind a clock gate.
proc ungated_leaf {inst root} {
  set net [[$inst findITerm CLK] getNet]
  set leaf $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} { return $leaf }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Take out the buffers ahead of the test muxes, which lengthen the mux chain, and the balancing
# buffers of the clock mux's own flops. Those flops sample the select on the falling edge of
# their leg, beside the mux, and have no part in the tree.
proc buffers_below {net} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found [$inst getName] {*}[buffers_below [[$inst findITerm Y] getNet]]
  }
  return $found
}

set mux_buffers {}
foreach port {clk_sys clk_lp nfi_clk pclk} {
  lappend mux_buffers {*}[buffers_below [[$block findBTerm $port] getNet]]
}
foreach leg {sys_select lp_select} {
  set leg_net [[[$block findInst u_clock_mux.$leg.select_cell] findITerm Y] getNet]
  lappend mux_buffers {*}[buffers_below $leg_net]
}
if {[llength $mux_buffers]} { remove_buffers [get_cells $mux_buffers] }
puts "clock tree: [llength $mux_buffers] buffers taken off the clock pins and the clock mux flops"

# Forward axi_aclk from the leaf that clocks the AXI master's flop nearest the port, and make
# the port buffer a clock cell. The NoC times the AXI ports against this pin.
set axi_master_pattern u_axi_master.*
set forward_buffer BUFx6f_ASAP7_75t_SL
lassign [$forward getLocation] x y
set core_root [[[$block findInst u_clock_mux.leg_or.or_cell] findITerm Y] getNet]
set ranked {}
foreach inst [$block getInsts] {
  if {![string match $axi_master_pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] flop_x flop_y
  lappend ranked [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $inst]
}
foreach entry [lsort -real -index 0 $ranked] {
  set axi_leaf [ungated_leaf [lindex $entry 1] $core_root]
  if {$axi_leaf ne ""} break
}
$forward_input connect $axi_leaf
$forward swapMaster [[ord::get_db] findMaster $forward_buffer]
set_dont_touch [get_cells [$forward getName]]
puts "clock tree: axi_aclk from [$forward getName] on [$axi_leaf getName], driven by [[[$axi_leaf getFirstOutput] getInst] getName]"

# Delay the nfi and APB trees at their roots until their registers are clocked with the core
# registers. In mode shift every root is scan_clk and the port budgets count from the mean
# arrival over all domains, so any gap between the trees would need hold buffers at every port
# and crossing.
proc mid_latency {clock} {
  with_output_to_variable text { report_clock_latency -clocks $clock -scenes ss }
  regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $text -> early late
  expr {($early + $late) / 2}
}

set root_delay_buffer BUFx4_ASAP7_75t_SL
set root_delay_step 20
set core_latency [mid_latency core_clk]
foreach {clock root} {nfi_clk nfi_select.select_cell pclk apb_select.select_cell} {
  set root_net [[[$block findInst $root] findITerm Y] getNet]
  set added 0
  while {[mid_latency $clock] < $core_latency - $root_delay_step / 2 && $added < 20} {
    insert_buffer -buffer_cell $root_delay_buffer -net [get_nets [$root_net getName]] \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock tree: %s delayed by %d buffers, %.1f ps against %.1f ps of core_clk" $clock $added \
    [mid_latency $clock] $core_latency]
}

# time ports against the built tree in every mode
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# repair slew and load, setup at the slow corner, then hold at the fast corner
repair_design
repair_timing -setup -setup_margin 0

# recover power on paths with slack to spare, then mend setup and hold again
if {$power_recovery} {
  repair_timing -recover_power 100 -setup_margin $power_recovery_margin
  repair_timing -setup -setup_margin 0
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
set reports $build_dir/reports
report_scenes $reports/cts_wns.txt
report_checks -path_delay max -scene ss -group_path_count 200 -format end > $reports/cts_ends.txt
report_checks -path_delay min -group_path_count 200 -format end > $reports/cts_hold_ends.txt
report_checks -path_delay max -scene ss -group_path_count 20 -fields {fanout capacitance slew} > $reports/cts_paths.txt
report_clock_skew > $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt

save_stage cts
