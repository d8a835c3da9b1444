# Banks into the slots that floorplan.py derived
source $::env(ENGINE_FLOORPLAN_DATA)

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_macro_master} {
    dict set banks [string map {\\ {}} [$inst getName]] $inst
  }
}
if {[dict size $banks] != [llength $engine_macros]} {
  error "macros.tcl: [dict size $banks] instances of $engine_macro_master for [llength $engine_macros] slots"
}

foreach slot $engine_macros {
  lassign $slot name x y orientation
  if {![dict exists $banks $name]} {
    error "macros.tcl: no bank named $name"
  }
  set inst [dict get $banks $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# channel tops, kept free of cells in global placement
foreach box $engine_channel_tops {
  create_blockage -region $box -soft
}
