# Repair after the clock tree

# clamp flops kept again
foreach name $::top_released {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}

# Constraints again, with port delays taken from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

source $::env(TOP_SETTINGS_DIR)/clock_balance.tcl

# setup and hold at both corners
estimate_parasitics -placement
source $::env(TOP_SETTINGS_DIR)/hold_margins.tcl
top_hold_margins $::env(HOLD_SLACK_MARGIN) $::env(TOP_CTS_HOLD_MARGINS)
repair_timing_helper
top_hold_margins_clear
detailed_placement
estimate_parasitics -placement

set top_stage 4_top
source $::env(TOP_REPORT_TCL)

set clock_levels(report) $::env(REPORTS_DIR)/4_clock_levels.rpt
set clock_levels(engine_views) [dict create slow $::env(TOP_ENGINE_LIB) fast $::env(TOP_ENGINE_FAST_LIB)]
source $::env(TOP_SETTINGS_DIR)/clock_levels.tcl
