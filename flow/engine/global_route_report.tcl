# Timing on the global routes, with the class margins taken back
engine_hold_margins_clear
set engine_stage 5_engine_grt
source $::env(ENGINE_REPORT_TCL)
