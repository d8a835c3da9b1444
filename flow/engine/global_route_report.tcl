# Timing on the global routes
set engine_stage 5_engine_grt
source $::env(ENGINE_REPORT_TCL)
