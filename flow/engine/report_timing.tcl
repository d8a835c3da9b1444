# Timing summary of a stage, by corner
set report $::env(REPORTS_DIR)/${engine_stage}_timing.rpt
set banks [get_cells -filter "ref_name == fakeram_256x128" *]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]

set out [open $report w]
foreach corner [sta::corners] {
  set name [$corner name]
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $name] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    set worst_bank [lindex [find_timing_paths -path_delay $delay -corner $name -to $bank_inputs] 0]
    set bank_slack [expr {$worst_bank eq "" ? "none" : [format %.1f [get_property $worst_bank slack]]}]
    puts $out [format "%-5s %-5s worst %8s  into banks %8s" $name $kind $slack $bank_slack]
  }
}
close $out

report_tns -max >> $report
report_tns -min >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -to $bank_inputs -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_design_area >> $report
