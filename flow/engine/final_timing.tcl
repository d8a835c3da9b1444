# Timing on the extracted layout, each corner with its own parasitics
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
set engine_stage 6_engine_final
source $::env(ENGINE_REPORT_TCL)
