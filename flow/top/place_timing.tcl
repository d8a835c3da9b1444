# Setup repair at placement, then the timing report
# Hold waits for the clock tree, since ideal clocks show no real hold paths yet.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_top_timing.rpt
set out [open $report w]
foreach corner [sta::corners] {
  set name [$corner name]
  foreach {kind delay} {setup max hold min} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -corner $name -group_path_count 1] { get_property $path slack }]
    set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    puts $out [format "%-5s %-5s worst %8s" $name $kind $slack]
  }
}
close $out
report_tns >> $report

# engines clocked at the ideal edge
# With ideal clocks the timer already clocks each engine pin earlier by the engine's own clock
# tree path (max_clock_tree_path in its view), as the balanced tree will. For comparison the
# worst slack is also given with that insertion taken back, as if the engine pins and the top's
# registers were clocked alike.
set view [open $::env(TOP_ENGINE_LIB)]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
  error "place_timing.tcl: no max_clock_tree_path in $::env(TOP_ENGINE_LIB)"
}
set engines [get_cells -filter "ref_name == fec_engine" *]
set engine_clocks [get_pins -of_objects $engines -filter "name == clk"]
set engine_inputs [get_pins -of_objects $engines -filter "direction == input && name != clk"]
proc engine_slacks {engines engine_inputs} {
  set from [lindex [find_timing_paths -path_delay max -corner slow -from $engines] 0]
  set to [lindex [find_timing_paths -path_delay max -corner slow -to $engine_inputs] 0]
  return [format "from the engines %6.1f, into the engines %6.1f" [get_property $from slack] [get_property $to slack]]
}
set with_tree [engine_slacks $engines $engine_inputs]
set_clock_latency $insertion $engine_clocks
set without_tree [engine_slacks $engines $engine_inputs]
unset_clock_latency $engine_clocks
set out [open $report a]
puts $out "slow  setup $with_tree (engine pins earlier by their insertion)"
puts $out [format "slow  setup $without_tree (engine pins at the ideal edge, insertion %.1f)" $insertion]
close $out

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_design_area >> $report

# The tool layer may add its own triage report.
if {[info exists ::env(LAYOUT_TRIAGE_TCL)]} {
  set triage_stage 3_top
  source $::env(LAYOUT_TRIAGE_TCL)
}
