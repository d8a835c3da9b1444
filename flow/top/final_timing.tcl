# Timing on the extracted layout, each corner with its own parasitics
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
set top_stage 6_top_final
source $::env(TOP_REPORT_TCL)
