# Clock latency at each level of the top's tree on a final layout, in one corner
set corner $::env(CHECK_CORNER)
file mkdir $::env(CHECK_OUT)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design fec_top]} {
  error "fec_top does not link"
}
read_spef $::env(CHECK_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set clock_levels(report) $::env(CHECK_OUT)/clock_levels_$corner.rpt
set clock_levels(engine_views) [dict create * $::env(CHECK_ENGINE_VIEW)]
source [file join [file dirname [info script]] .. top clock_levels.tcl]
