# Spare cells

# Instances named spare_g<group>_<kind>_<index> are spare cells for metal-only ECOs. They are
# in no scan chain, every input is tied low and every output is open until an ECO uses them.
set spare_pattern spare_g*

# contents of a group, gates in one row and the tie cell and flops in the row below
# The kit has no 2:1 mux. AO22 with one of the group's inverters on the select stands in.
set spare_gate_row {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
}
set spare_flop_row [list tielo [lindex $tie_low 0] 1 sdfh SDFHx1_ASAP7_75t_R 2]

# grid pitch over the whole core, and half of it in the units where fixes are most likely
set spare_pitch 28.0
set spare_hot_units {
  u_spill_path.g_lane*
  u_spill_path.u_packer*
  u_fill_path.unpacker*
  u_scheduler*
}
set spare_hot_share 0.75

# Every cell must lie within 25 um of a group. Groups are added until every point of the
# rows is within 20 um, so that later placement moves leave the cells within reach.
set spare_reach 25.0
set spare_fill_reach 20.0
set spare_sample_step 2.0

proc spare_masters {row} {
  set masters {}
  foreach {kind name count} $row {
    for {set index 0} {$index < $count} {incr index} { lappend masters [list $kind $index $name] }
  }
  return $masters
}

proc spare_row_sites {row} {
  global site_width dbu
  set width 0.0
  foreach entry [spare_masters $row] {
    set master [[ord::get_db] findMaster [lindex $entry 2]]
    set width [expr {$width + [$master getWidth]}]
  }
  expr {int(round($width / ($site_width * $dbu)))}
}

# Take the intervals in blocked out of the sorted intervals in free.
proc subtract_intervals {free blocked} {
  foreach cut $blocked {
    lassign $cut cut_left cut_right
    set result {}
    foreach span $free {
      lassign $span left right
      if {$cut_right <= $left || $cut_left >= $right} {
        lappend result $span
        continue
      }
      if {$cut_left > $left} { lappend result [list $left $cut_left] }
      if {$cut_right < $right} { lappend result [list $cut_right $right] }
    }
    set free $result
  }
  return $free
}

# Find the free intervals of every row, keyed by its y, with blockages, regions, fixed cells and
# the macros with their halos taken out. The whole rows are kept too, as the area to reach.
proc spare_free_rows {} {
  global block dbu macro_halo spare_rows spare_free spare_row_orient
  set spare_rows {}
  set spare_row_orient {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set spare_row_orient [$box yMin] [$row getOrient]
  }
  dict for {y spans} $spare_rows { dict set spare_rows $y [lsort -integer -index 0 $spans] }

  set boxes {}
  foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend boxes $box }
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set blocked {}
  foreach box $boxes { lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }

  set cuts {}
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set bottom [[$block getCoreArea] yMin]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    set first [expr {int(floor(double($y0 - $bottom) / $row_height))}]
    set last [expr {int(ceil(double($y1 - $bottom) / $row_height))}]
    for {set k $first} {$k <= $last} {incr k} {
      set y [expr {$bottom + $k * $row_height}]
      if {$y < $y1 && $y + $row_height > $y0} { dict lappend cuts $y [list $x0 $x1] }
    }
  }
  set spare_free {}
  dict for {y spans} $spare_rows {
    set free $spans
    if {[dict exists $cuts $y]} { set free [subtract_intervals $free [dict get $cuts $y]] }
    dict set spare_free $y $free
  }
}

# Find the slot of two rows nearest to the point (x, y), in database units. Returns the lower
# row's y and the left x, or an empty list.
proc spare_slot {x y width} {
  global spare_free spare_site_left spare_site spare_row_height
  set best {}
  set best_cost 1e30
  set rows [lsort -integer [dict keys $spare_free]]
  set candidates {}
  foreach row_y $rows {
    if {![dict exists $spare_free [expr {$row_y + $spare_row_height}]]} continue
    lappend candidates [list $row_y [expr {abs($row_y + $spare_row_height - $y)}]]
  }
  foreach entry [lsort -real -index 1 $candidates] {
    lassign $entry row_y distance
    if {$distance >= $best_cost} break
    set upper [dict get $spare_free [expr {$row_y + $spare_row_height}]]
    foreach span [dict get $spare_free $row_y] {
      lassign $span left right
      foreach cut $upper {
        lassign $cut cut_left cut_right
        set common_left [expr {max($left, $cut_left)}]
        set common_right [expr {min($right, $cut_right)}]
        set first [expr {$spare_site_left + int(ceil(double($common_left - $spare_site_left) / $spare_site)) * $spare_site}]
        set last [expr {$spare_site_left + int(floor(double($common_right - $width - $spare_site_left) / $spare_site)) * $spare_site}]
        if {$last < $first} continue
        set wanted [expr {$spare_site_left + int(round(double($x - $width / 2 - $spare_site_left) / $spare_site)) * $spare_site}]
        set slot_x [expr {min(max($wanted, $first), $last)}]
        set cost [expr {hypot($slot_x + $width / 2.0 - $x, $distance)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row_y $slot_x]
        }
      }
    }
  }
  return $best
}

# Create one group in the two rows from (x, y) and tie its inputs low.
proc spare_group {index row_y slot_x width} {
  global block spare_gate_row spare_flop_row spare_free spare_row_orient spare_row_height spare_groups tie_low
  set db [ord::get_db]
  set prefix [format "spare_g%03d" $index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set inputs {}
  foreach row [list $spare_flop_row $spare_gate_row] y [list $row_y [expr {$row_y + $spare_row_height}]] {
    set x $slot_x
    foreach entry [spare_masters $row] {
      lassign $entry kind number master_name
      set master [$db findMaster $master_name]
      if {$kind eq "tielo"} {
        set inst [odb::dbInst_create $block $master ${prefix}_tielo]
        [$inst findITerm [lindex $tie_low 1]] connect $tie_net
      } else {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} { lappend inputs $pin }
        }
      }
      $inst setOrient [dict get $spare_row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
    }
    dict set spare_free $y [subtract_intervals [dict get $spare_free $y] [list [list $slot_x [expr {$slot_x + $width}]]]]
  }
  foreach pin $inputs { $pin connect $tie_net }
  lappend spare_groups [list [expr {$slot_x + $width / 2.0}] [expr {$row_y + $spare_row_height}]]
}

# Find the point of the rows farthest from its nearest group, and that distance in microns.
proc spare_farthest {} {
  global spare_rows spare_groups spare_sample_step dbu spare_reach
  set bin [expr {$spare_reach * $dbu}]
  set bins {}
  foreach group $spare_groups {
    lassign $group x y
    dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] $group
  }
  set step [expr {round($spare_sample_step * $dbu)}]
  set worst 0.0
  set worst_point {}
  set row_index 0
  dict for {y spans} $spare_rows {
    if {[incr row_index] % 4} continue
    foreach span $spans {
      lassign $span left right
      for {set x [expr {$left + $step / 2}]} {$x < $right} {incr x $step} {
        set bin_x [expr {int($x / $bin)}]
        set bin_y [expr {int($y / $bin)}]
        set nearest 1e30
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
            if {![dict exists $bins $key]} continue
            foreach group [dict get $bins $key] {
              lassign $group group_x group_y
              set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
            }
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_point [list $x $y]
        }
      }
    }
  }
  list [expr {min($worst / $dbu, 1e9)}] $worst_point
}

proc place_spare_cells {} {
  global block dbu spare_pitch spare_hot_units spare_hot_share spare_fill_reach spare_groups
  global spare_site_left spare_site spare_row_height spare_rows spare_gate_row spare_flop_row
  global build_dir spare_pattern

  # find the free sites
  spare_free_rows
  set first_row [lindex [$block getRows] 0]
  set spare_site [[$first_row getSite] getWidth]
  set spare_row_height [[$first_row getSite] getHeight]
  set core [$block getCoreArea]
  set spare_site_left [$core xMin]
  set width [expr {max([spare_row_sites $spare_gate_row], [spare_row_sites $spare_flop_row]) * $spare_site}]

  # measure each tile's share of cells from the hot units
  # Synthesis numbers most cells, so the share is taken of the cells that keep a unit's path.
  set columns [expr {max(1, int(round([$core dx] / ($spare_pitch * $dbu))))}]
  set tile_rows [expr {max(1, int(round([$core dy] / ($spare_pitch * $dbu))))}]
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $tile_rows}]
  set area {}
  set hot_area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || ![string match u_* [$inst getName]]} continue
    set box [$inst getBBox]
    set column [expr {min($columns - 1, max(0, int(([$box xCenter] - [$core xMin]) / $tile_width)))}]
    set tile_row [expr {min($tile_rows - 1, max(0, int(([$box yCenter] - [$core yMin]) / $tile_height)))}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict incr area [list $column $tile_row] [expr {int($cell_area)}]
    foreach pattern $spare_hot_units {
      if {[string match $pattern [$inst getName]]} {
        dict incr hot_area [list $column $tile_row] [expr {int($cell_area)}]
        break
      }
    }
  }

  # set the grid points, four to a tile in the hot units
  # Points off the rows are skipped, and the groups added for reach below cover their area.
  set points {}
  set hot_tiles 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
      set tile [list $column $tile_row]
      set total [expr {[dict exists $area $tile] ? [dict get $area $tile] : 0}]
      set hot_total [expr {[dict exists $hot_area $tile] ? [dict get $hot_area $tile] : 0}]
      set hot [expr {$total > 0 && $hot_total >= $spare_hot_share * $total}]
      set split [expr {$hot ? 2 : 1}]
      incr hot_tiles $hot
      for {set i 0} {$i < $split} {incr i} {
        for {set j 0} {$j < $split} {incr j} {
          set x [expr {[$core xMin] + ($column + ($i + 0.5) / $split) * $tile_width}]
          set y [expr {[$core yMin] + ($tile_row + ($j + 0.5) / $split) * $tile_height}]
          if {[spare_on_rows $x $y]} { lappend points [list $x $y] }
        }
      }
    }
  }
  puts [format "spares: grid of %d x %d tiles, %.2f x %.2f um, %d of them split in four for the hot units" \
    $columns $tile_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $hot_tiles]

  # place the groups on the grid
  set spare_groups {}
  set index 0
  foreach point $points {
    set slot [spare_slot {*}$point $width]
    if {![llength $slot]} continue
    spare_group $index {*}$slot $width
    incr index
  }
  set on_grid $index

  # add groups where the grid leaves part of the rows out of reach
  while {1} {
    lassign [spare_farthest] distance point
    if {$distance <= $spare_fill_reach} break
    set slot [spare_slot {*}$point $width]
    if {![llength $slot]} {
      error "spares: no free slot near [lmap value $point { expr {$value / $dbu} }]"
    }
    spare_group $index {*}$slot $width
    incr index
  }
  global_connect

  # keep the gates, tie cells and tie nets as they are
  # The flops stay free, because a flop under dont_touch stops the tree builder.
  set spare_insts {}
  foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
      lappend spare_insts [$inst getName]
    }
  }
  set_dont_touch [get_cells $spare_insts]
  set_dont_touch [get_nets spare_g*_tie]

  # report the count, area and reach
  set spare_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $inst_area}]
    if {[string match $spare_pattern [$inst getName]]} { set spare_area [expr {$spare_area + $inst_area}] }
  }
  puts [format "spares: %d groups, %d on the grid and %d added for reach, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $index $on_grid [expr {$index - $on_grid}] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
  puts [format "spares: every point of the rows within %.1f um of a group" [lindex [spare_farthest] 0]]

  # list the groups
  file mkdir $build_dir/reports
  set out [open $build_dir/reports/spares.txt w]
  set number 0
  foreach group $spare_groups {
    lassign $group x y
    puts $out [format "spare_g%03d %8.2f %8.2f" $number [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr number
  }
  close $out
}

proc spare_on_rows {x y} {
  global spare_rows spare_row_height
  dict for {row_y spans} $spare_rows {
    if {$y < $row_y || $y >= $row_y + $spare_row_height} continue
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
    return 0
  }
  return 0
}
