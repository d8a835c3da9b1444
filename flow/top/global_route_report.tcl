# Timing on the global routes
top_hold_margins_clear
set top_stage 5_top_grt
source $::env(TOP_REPORT_TCL)

set clock_levels(report) $::env(REPORTS_DIR)/5_clock_levels.rpt
set clock_levels(engine_views) [dict create slow $::env(TOP_ENGINE_LIB) fast $::env(TOP_ENGINE_FAST_LIB)]
source $::env(TOP_SETTINGS_DIR)/clock_levels.tcl
