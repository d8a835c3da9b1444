# Engines into the row that floorplan.py derived, west to east by name
source $::env(TOP_FLOORPLAN_DATA)

set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $top_engine_master} {
    dict set engines [string map {\\ {}} [$inst getName]] $inst
  }
}
if {[dict size $engines] != [llength $top_engines]} {
  error "macros.tcl: [dict size $engines] instances of $top_engine_master for [llength $top_engines] slots"
}

foreach slot $top_engines {
  lassign $slot name x y orientation
  if {![dict exists $engines $name]} {
    error "macros.tcl: no engine named $name"
  }
  set inst [dict get $engines $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
