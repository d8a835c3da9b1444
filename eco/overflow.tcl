# Global-route overflow of a whole routed top, in a scratch session that writes no database
# A full first route with the layer settings of the top's flow, so that release 1.2's layout and
# ECO 2's are compared alike.
read_db $::env(OVERFLOW_DB)

# The router skips nets that have wires, so the signal wires go first.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(TOP_SETTINGS_DIR)/global_route_layers.tcl
pin_access
global_route -congestion_report_file $::env(OVERFLOW_REPORT) -congestion_iterations 30 \
  -congestion_report_iter_step 5 -verbose
