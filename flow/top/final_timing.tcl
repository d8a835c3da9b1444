# Timing on the extracted layout, each corner with its own parasitics
# The final layout is extracted again in OpenROAD, as in the routed hold repair (extract.tcl).
write_def $::env(RESULTS_DIR)/6_final_timing.def
exec env EXTRACT_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
  EXTRACT_DEF=$::env(RESULTS_DIR)/6_final_timing.def EXTRACT_SPEF=$::env(RESULTS_DIR)/6_final_timing.spef \
  openroad -no_init -exit -threads 1 $::env(TOP_SETTINGS_DIR)/extract.tcl \
  > $::env(LOG_DIR)/6_final_timing_extract.log 2>@1
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final_timing.spef
}
set top_stage 6_top_final
source $::env(TOP_REPORT_TCL)
