# Ponderosa-RTB constraints, scan shift

# tester clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the tester clock at every test mux, so scan_clk reaches every root, the core clock
# mux through both leg gates.
set_case_analysis 1 [get_ports scan_mode]

# Leave scan_en free, so that its paths to the scan flops and to the test enables of the clock
# gates are timed against the tester clock, for shift and capture alike.

# The AXI clock port carries the tester clock forwarded from the core tree, as in the other modes.
create_generated_clock -name axi_aclk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports axi_aclk]
set_clock_uncertainty -setup 300 [get_clocks axi_aclk]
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

# Every port has 40% of the tester period, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set tester_ports [at_mean_arrival scan_clk]
set_input_delay {*}$tester_ports -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$tester_ports -min 0 [all_inputs -no_clocks]
set tester_outputs [get_ports [lsearch -all -inline -not -exact [lmap port [all_outputs] { get_full_name $port }] axi_aclk]]
set_output_delay {*}$tester_ports -max 4000 $tester_outputs
set_output_delay {*}$tester_ports -min 0 $tester_outputs
