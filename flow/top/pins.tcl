# Ports on the west and east edges, in the order that floorplan.py derived
source $::env(TOP_FLOORPLAN_DATA)

foreach pin $top_pins {
  lassign $pin name x y
  place_pin -pin_name $name -layer $top_pin_layer -location [list $x $y] -pin_size $top_pin_size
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
