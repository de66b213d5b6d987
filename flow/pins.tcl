# Pin placement

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

# west: flash-side FIFOs and the pass-through input
set_io_pin_constraint -pin_names [port_names {wp_in_* wp_out_* rr_in_*}] -region left:*

# east: AXI4 and the pass-through output
set_io_pin_constraint -pin_names [port_names {axi_* rr_out_*}] -region right:*

# north: clocks, mux select, resets, APB and scan
set_io_pin_constraint -pin_names [port_names {core_clk_sel* rst_* apb_* scan_mode scan_en scan_in* scan_out*}] -region top:*

# Put the clock pins in a window above the core clock mux.
set middle [expr {$mux_x + $mux_width / 2.0}]
set clock_window [format "top:%.2f-%.2f" [expr {$middle - 12.0}] [expr {$middle + 12.0}]]
set_io_pin_constraint -pin_names {clk_sys clk_lp scan_clk nfi_clk pclk} -region $clock_window
set_io_pin_constraint -pin_names {clk_sys clk_lp scan_clk nfi_clk pclk} -group -order

# Signals stop at M7. The side edges take M4 and M6, the north edge M5 and M7, and the south
# edge takes no pins.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude bottom:* -corner_avoidance 4
