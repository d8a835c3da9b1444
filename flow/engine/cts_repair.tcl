# Repair after the clock tree

source $::env(ENGINE_SETTINGS_DIR)/scan_restitch.tcl

# Constraints again, with port delays taken from the built tree
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# setup and hold at both corners
estimate_parasitics -placement
source $::env(ENGINE_SETTINGS_DIR)/hold_margins.tcl
engine_hold_margins $::env(HOLD_SLACK_MARGIN) $::env(ENGINE_CTS_HOLD_MARGINS)
repair_timing_helper
engine_hold_margins_clear
detailed_placement
estimate_parasitics -placement

set engine_stage 4_engine
source $::env(ENGINE_REPORT_TCL)
