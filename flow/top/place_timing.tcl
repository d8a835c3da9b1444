# Setup repair at placement, then the timing report
# Hold waits for the clock tree, since ideal clocks show no real hold paths yet.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_top_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_design_area >> $report

# The tool layer may add its own triage report.
if {[info exists ::env(LAYOUT_TRIAGE_TCL)]} {
  set triage_stage 3_top
  source $::env(LAYOUT_TRIAGE_TCL)
}
