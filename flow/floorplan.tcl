# Floorplan

source flow/setup.tcl
source flow/scan.tcl
read_physical_views
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# swap in the scan flops ahead of sizing, since they are what will be placed
swap_scan_flops

# Keep the outline of the layout that this one replaces, and report the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# core edges
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Let the placer move each SRAM the last few nanometres that put its pins on the routing
# tracks, or the router finds no access to them.
proc place_sram {inst x y orient} {
  global site_width row_height
  set x [snap $x $site_width]
  set y [snap $y $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc insts_of {master_name {pattern *}} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  lmap name [lsort -dictionary $names] { $block findInst $name }
}

proc pin_clocks {inst pin_name} {
  set cell [get_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      return [lmap clock [get_property $pin clocks] { get_name $clock }]
    }
  }
  return {}
}

# FIFO register files in two columns by the west edge, the FIFO written from the flash side in
# the north half, each mirrored so its pins face east into the core
set input_fifo {}
set output_fifo {}
foreach inst [insts_of fakeregfile_64x64] {
  if {"nfi_clk" in [pin_clocks $inst wclk]} {
    lappend input_fifo $inst
  } else {
    lappend output_fifo $inst
  }
}
lassign [master_size [lindex $input_fifo 0]] fifo_width fifo_height
set columns [list [expr {$core_left + $fifo_west_gap}] \
  [expr {$core_left + $fifo_west_gap + $fifo_width + $fifo_channel}]]
set stack_gap [expr {2 * $macro_halo + 2.0}]
foreach inst $input_fifo index {0 1 2 3} {
  set x [lindex $columns [expr {$index / 2}]]
  set y [expr {$core_top - $edge_gap - ($index % 2 + 1) * $fifo_height - ($index % 2) * $stack_gap}]
  place_sram $inst $x $y MY
}
foreach inst $output_fifo index {0 1 2 3} {
  set x [lindex $columns [expr {$index / 2}]]
  set y [expr {$core_bottom + $edge_gap + ($index % 2) * ($fifo_height + $stack_gap)}]
  place_sram $inst $x $y MY
}
set fifo_right [expr {[lindex $columns 1] + $fifo_width}]

# Keep cells out of the channels between stacked FIFO register files, which the pass-through
# bus and the FIFO data cross on the horizontal layers.
foreach column {0 1} {
  set stack [list [lindex $output_fifo [expr {2 * $column}]] [lindex $output_fifo [expr {2 * $column + 1}]] \
    [lindex $input_fifo [expr {2 * $column + 1}]] [lindex $input_fifo [expr {2 * $column}]]]
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set box [$lower getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [[$upper getBBox] yMin]]
    $blockage setSoft
  }
}

# Staging banks stand in two rows of four along the north and south edges, in back-to-back
# pairs whose pins face a shared channel that opens onto the crossbar between the rows.
# The descriptor SRAM closes each row at its east end, pins toward the scheduler.
set staging [insts_of fakeram_256x64 $staging_pattern]
set descriptors [insts_of fakeram_256x64 $descriptor_pattern]
lassign [master_size [lindex $staging 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width [expr {2 * $pair_width + 3 * 2 * $macro_halo + $bank_width}]
set row_left [expr {$core_right - $east_reserve - $row_width}]
foreach row {north south} banks [list [lrange $staging 0 3] [lrange $staging 4 7]] descriptor $descriptors {
  if {$row eq "north"} {
    set y [expr {$core_top - $edge_gap - $bank_height}]
  } else {
    set y [expr {$core_bottom + $edge_gap}]
  }
  set x $row_left
  foreach inst $banks orient {MY R0 MY R0} {
    place_sram $inst $x $y $orient
    if {$orient eq "MY"} {
      set x [expr {$x + $bank_width + $bank_channel}]
    } else {
      set x [expr {$x + $bank_width + 2 * $macro_halo}]
    }
  }
  place_sram $descriptor $x $y MY
}
set staging_right [expr {$x + $bank_width}]

# Fence each pass-through stage in a narrow column, stage 1 just east of the FIFO macros and
# stage 2 near the east edge, sized for its flops at the fence density.
proc fence {name pattern x_left} {
  global block dbu core_bottom core_top edge_gap fence_density
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set height [expr {$core_top - $core_bottom - 2 * $edge_gap}]
  set width [expr {[snap [expr {$area / $fence_density / $height}] 0.054] + 0.054}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x_left * $dbu)}] [expr {round(($core_bottom + $edge_gap) * $dbu)}] \
    [expr {round(($x_left + $width) * $dbu)}] [expr {round(($core_top - $edge_gap) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "fence %s: %d cells, %.2f um wide at x %.2f" $name [llength $members] $width $x_left]
  return $width
}
fence stage1_fence $stage1_pattern [snap [expr {$fifo_right + 2 * $macro_halo}] 0.054]
set stage2_width [fence stage2_fence $stage2_pattern [snap [expr {$core_right - 8.0}] 0.054]]

# Keep the core clock mux near the middle of the north edge, next to the clock pins: its own
# cells, the test muxes ahead of the leg gates and the OR after them. The middle itself lies
# over the first staging bank, so the region stands just west of the bank's halo.
set mux_cells {}
foreach inst [$block getInsts] {
  if {![string match $clock_mux_pattern [$inst getName]]} continue
  lappend mux_cells $inst
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend mux_cells [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} { lappend mux_cells [$load getInst] }
  }
}
set mux_cells [lsort -unique $mux_cells]
lassign $mux_region mux_width mux_height
set mux_x [snap [expr {$row_left - 2 * $macro_halo - $mux_width}] $site_width]
set mux_y [snap [expr {$core_top - $mux_height}] $row_height]
set region [odb::dbRegion_create $block clock_mux_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($mux_x * $dbu)}] [expr {round($mux_y * $dbu)}] \
  [expr {round(($mux_x + $mux_width) * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region clock_mux_group]
foreach inst $mux_cells { $group addInst $inst }
puts "clock mux: [llength $mux_cells] cells in a $mux_width x $mux_height um region"

# taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl
source flow/pdn.tcl
save_stage floorplan
