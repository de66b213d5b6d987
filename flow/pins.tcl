# Pin placement

# Keep the pin shapes of release 1.1, which this layout replaces in place.
proc pin_shape {name layer x0 y0 x1 y1} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pins: no port $name in the netlist" }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus PLACED
}
source flow/pins_release_1_1.tcl

# check that every signal port has its pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] != 1} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins: [llength $unplaced] ports without exactly one pin: [lrange $unplaced 0 9]" }
puts "pins: [llength [$block getBTerms]] ports, shapes of release 1.1"
