# Hold at every endpoint of a final top layout as sign-off times it: one corner and one mode a
# session, sign-off's parasitics, the engines as their timing view, in OpenSTA.
source [file join [file dirname [info script]] hold_endpoints.tcl]
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design fec_top]} {
  error "hold_signoff.tcl: fec_top does not link"
}
read_spef $::env(CHECK_SPEF)
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
write_hold_endpoints $::env(CHECK_OUT)
if {[info exists ::env(CHECK_SETUP_OUT)]} {
  write_endpoints $::env(CHECK_SETUP_OUT) max
}
