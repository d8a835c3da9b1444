# Timing on the global routes
set top_stage 5_top_grt
source $::env(TOP_REPORT_TCL)
