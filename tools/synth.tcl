# Synthesis of the block

source flow/settings.tcl
set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $threads

# slow corner, cells ahead of macros so the time unit is ps
foreach lib [dict get $corner_libs ss] { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low

# Keep every register of the text under its own name and polarity. The sign-off logic
# checks pair registers by name, and the scan swap needs plain QN flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# infer clock gates beside the instantiated ones
set_clock_gating -cells $clock_gate_cell -min_bits 8

# read the design
read_rtl -top $top -include rtl {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Time the AXI ports against a virtual copy of core_clk, so that their budgets count from the
# registers. The estimate does not follow axi_aclk out of the clock tree to its port.
set axi_inputs [get_ports -filter "direction == input" {axi_*}]
set axi_outputs [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*} -filter "direction == output"]
create_clock -name axi_registers -period 909.09
unset_input_delay -clock axi_aclk $axi_inputs
unset_output_delay -clock axi_aclk $axi_outputs
set_input_delay -clock axi_registers -max 364 $axi_inputs
set_output_delay -clock axi_registers -max 364 $axi_outputs

# Leave the bounded crossings out of the estimate. It times them between the nearest edges of
# the two clocks, which are a few ps apart, and would spend area on paths that have a period.
set_clock_groups -asynchronous -group {clk_sys core_clk axi_registers} -group clk_lp -group nfi_clk -group pclk

# build
synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
