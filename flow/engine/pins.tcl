# Ports on the south edge, in the order that floorplan.py derived
source $::env(ENGINE_FLOORPLAN_DATA)

foreach pin $engine_pins {
  lassign $pin name x y
  place_pin -pin_name $name -layer $engine_pin_layer -location [list $x $y] -pin_size $engine_pin_size
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: ports without a place: $unplaced"
}
