# Hold at every endpoint of a final database as a repair of the flow reads it: both corners loaded
# in one session, the flow's constraints with no mode set, and the parasitics of that repair:
#   placement        estimate from placement (repair after the clock tree)
#   global_routing   estimate from a global route (repair after global routing)
#   spef             the routed layout extracted in OpenROAD (routed hold repair), CHECK_SPEF
# One table a corner: CHECK_OUT_slow.tsv and CHECK_OUT_fast.tsv.
source [file join [file dirname [info script]] hold_endpoints.tcl]
define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(CHECK_SET_RC)
set reading $::env(CHECK_READING)
switch $reading {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    source $::env(CHECK_GRT_LAYERS)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  spef {
    if {$::env(CHECK_FINAL_LAYERS) ne ""} {
      source $::env(CHECK_FINAL_LAYERS)
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(CHECK_SPEF)
    }
  }
  default {
    error "hold_reading.tcl: unknown reading $reading"
  }
}
foreach corner {slow fast} {
  write_hold_endpoints $::env(CHECK_OUT)_$corner.tsv -corner $corner
}
