# Ponderosa-RTB constraints, full rate

# system PLL
create_clock -name clk_sys -period 909.09 [get_ports clk_sys]
set_clock_uncertainty -setup 27 [get_clocks clk_sys]
set_clock_uncertainty -hold 8 [get_clocks clk_sys]

# always-on PLL
create_clock -name clk_lp -period 1666.67 [get_ports clk_lp]
set_clock_uncertainty -setup 50 [get_clocks clk_lp]
set_clock_uncertainty -hold 8 [get_clocks clk_lp]

# flash channel fabric
create_clock -name nfi_clk -period 1250 [get_ports nfi_clk]
set_clock_uncertainty -setup 38 [get_clocks nfi_clk]
set_clock_uncertainty -hold 8 [get_clocks nfi_clk]

# APB
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Keep the test muxes on the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# Keep the scan flops on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# core clock mux
set sys_gate_out [get_pins -hierarchical *sys_gate.gate_cell/GCLK]
set mux_inputs [get_pins -of_objects [get_nets -of_objects $sys_gate_out] -filter "direction == input"]
set mux_out [get_pins -of_objects [get_cells -of_objects $mux_inputs] -filter "direction == output"]

# The low-power leg is switched off in this mode, so only clk_sys reaches the mux output.
set_case_analysis 0 [get_pins -hierarchical *lp_gate.gate_cell/ENA]

# The core clock is clk_sys at the mux output.
create_generated_clock -name core_clk -source [get_ports clk_sys] -master_clock clk_sys -divide_by 1 $mux_out
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The AXI clock is the core clock forwarded to its port, and the NoC times against that pin.
create_generated_clock -name axi_aclk -source $mux_out -master_clock core_clk -divide_by 1 [get_ports axi_aclk]
set_clock_uncertainty -setup 27 [get_clocks axi_aclk]
set_clock_uncertainty -hold 8 [get_clocks axi_aclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the variation of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set nfi_ports [at_mean_arrival nfi_clk]
set core_ports [at_mean_arrival core_clk]
set apb_ports [at_mean_arrival pclk]

# write-path FIFOs
set_input_delay {*}$nfi_ports -max 500 [get_ports -filter "direction == input" {wp_in_* wp_out_*}]
set_input_delay {*}$nfi_ports -min 0 [get_ports -filter "direction == input" {wp_in_* wp_out_*}]
set_output_delay {*}$nfi_ports -max 500 [get_ports -filter "direction == output" {wp_in_* wp_out_*}]
set_output_delay {*}$nfi_ports -min 0 [get_ports -filter "direction == output" {wp_in_* wp_out_*}]

# read-return pass-through
set_input_delay {*}$nfi_ports -max 625 [get_ports {rr_in_*}]
set_input_delay {*}$nfi_ports -min 0 [get_ports {rr_in_*}]
set_output_delay {*}$nfi_ports -max 625 [get_ports {rr_out_*}]
set_output_delay {*}$nfi_ports -min 0 [get_ports {rr_out_*}]

# AXI4 master, against axi_aclk at its pin
set axi_inputs [get_ports -filter "direction == input" {axi_*}]
set axi_outputs [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*} -filter "direction == output"]
set_input_delay -clock axi_aclk -max 364 $axi_inputs
set_input_delay -clock axi_aclk -min 0 $axi_inputs
set_output_delay -clock axi_aclk -max 364 $axi_outputs
set_output_delay -clock axi_aclk -min 0 $axi_outputs

# APB slave
set_input_delay {*}$apb_ports -max 4000 [get_ports -filter "direction == input" {apb_*}]
set_input_delay {*}$apb_ports -min 0 [get_ports -filter "direction == input" {apb_*}]
set_output_delay {*}$apb_ports -max 4000 [get_ports -filter "direction == output" {apb_*}]
set_output_delay {*}$apb_ports -min 0 [get_ports -filter "direction == output" {apb_*}]

# scan chains 0 to 5 on core_clk, 6 on nfi_clk, 7 on pclk, at 40% of their period
set_input_delay {*}$core_ports -max 363.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_ports -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_ports -max 363.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_ports -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$nfi_ports -max 500 [get_ports {scan_in[6]}]
set_input_delay {*}$nfi_ports -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$nfi_ports -max 500 [get_ports {scan_out[6]}]
set_output_delay {*}$nfi_ports -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$apb_ports -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_ports -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_ports -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_ports -min 0 [get_ports {scan_out[7]}]

# The tester parks scan_clk low outside shift. It reaches only the deselected inputs of the
# test muxes, which would otherwise carry it as data into clock gating checks there.
set_case_analysis 0 [get_ports scan_clk]

# The async FIFOs cross through Gray pointers and two-flop synchronizers. Bound each crossing to
# one core period so that the pointer bits arrive within one capture cycle of each other.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks nfi_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks nfi_clk]

# The same bound holds for the FIFO pointers and reset views in the other direction.
set_max_delay 909 -ignore_clock_latency -from [get_clocks nfi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks nfi_clk] -to [get_clocks core_clk]

# Register handshakes and static configuration cross from pclk through synchronizers or while
# the core is idle. A core period bounds the request and data words.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# The acknowledge, read data and idle and interrupt levels return to pclk through synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# Each leg of the clock mux reads the other leg's enable through a falling-edge synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_lp]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_lp]

# The system leg reads the low-power leg's enable in the same way.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_lp] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_lp] -to [get_clocks clk_sys]

# The resets are asynchronous, at least 50 ns long, and reach the reset synchronizers and,
# through their clear, the gated valid and ready outputs. Bound their wires to a tenth of that.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_nfi_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_nfi_n rst_apb_n}]

# The mux select is asynchronous and enters through the falling-edge select synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_clk_sel]
set_false_path -hold -from [get_ports core_clk_sel]

# The acknowledge is the low-power leg's enable flop, read asynchronously by the power controller.
set_max_delay 909 -ignore_clock_latency -to [get_ports core_clk_sel_ack]
set_false_path -hold -to [get_ports core_clk_sel_ack]
