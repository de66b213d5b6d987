# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# M8 carries no signals, so its straps are dense. Each M7 strap then runs at most 5.4 um to
# the mesh, and M7 needs no more metal than at the former 21.6 um pitch.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the cuts between M6 and M7, and between M8 and M9, wider than the grid generator
# would. Its default arrays break the via spacing rules of the kit there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The SRAMs bring their supplies on M4 rails, which the M5 straps pick up.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Each FIFO register file draws about 10 mA on its 8.36 um width, which a single core M5
# strap cannot carry. M5 straps of its own at 1.08 um take the current from its M4 rails to
# the core M6 straps, and M7 straps of its own take it from there to the M8 mesh within a few
# microns. Its M6 stays that of the core, because M6 is the only way east over the FIFO
# columns. M5 straps wider than 0.12 um overflowed the global route in the gaps between the
# FIFO macros. The halo stays 0, so the core straps still reach the rails of the rows beside it.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 0
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfile -layers {M7 M8}

# Feed the ends of the rails beside the macros with short straps of their own. The rows there
# start past the halo, so their rails otherwise hang up to 5 um from the next M5 strap, and the
# cells at the east edges of the FIFO columns read 2% of drop.
pdngen -feed_rail_ends

# Remove the short M6 pieces that the grid generator adds in the gaps between stacked register
# files, where it joins the stubs of the core M5 and M7 straps. They take M6 tracks in the only
# horizontal channels across the FIFO columns and overflowed the global route there. The stubs
# stay joined through the M2 rails and the M8 mesh.
set block [ord::get_db_block]
set short_length [expr {[[$block getCoreArea] dx] / 2}]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    set pieces {}
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] < $short_length} {
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }

    # vias that land on a removed piece
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {"M6" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
    puts "pdn: removed [llength $pieces] short M6 pieces of $net_name"
  }
}
