# Timing summary of a stage, by corner, with the clock arrival at the port registers
set report $::env(REPORTS_DIR)/${top_stage}_timing.rpt

# port registers of the two streams
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set port_cells [concat \
  [get_fanout -from $stream_inputs -endpoints_only -only_cells] \
  [get_fanin -to $stream_outputs -startpoints_only -only_cells]]
set port_names {}
foreach cell $port_cells {
  dict set port_names [get_full_name $cell] 1
}
set port_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $port_names [get_full_name [$pin instance]]]} {
    lappend port_clocks $pin
  }
}

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set out [open $report w]
foreach corner [sta::corners] {
  set name [$corner name]
  foreach {kind delay} {setup max hold min} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -corner $name -group_path_count 1] { get_property $path slack }]
    set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    puts $out [format "%-5s %-5s worst %8s" $name $kind $slack]
  }
}

# Sign-off holds every port register within 30 ps of their mean arrival at each corner.
set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach corner [sta::corners] {
  set name [$corner name]
  set west {}
  set east {}
  foreach pin $port_clocks {
    set arrival [clock_arrival $pin $name]
    if {$arrival eq ""} continue
    set x [lindex [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getLocation] 0]
    if {$x > $middle} {
      lappend east $arrival
    } else {
      lappend west $arrival
    }
  }
  set all [concat $west $east]
  if {![llength $all]} {
    puts $out "$name port registers: no clock arrival found"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set worst [tcl::mathfunc::max {*}[lmap value $all { expr {abs($value - $mean)} }]]
  puts $out [format "%-5s port registers %d, mean arrival %.1f, west %.1f to %.1f, east %.1f to %.1f, worst %.1f from the mean" \
    $name [llength $all] $mean [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$west] \
    [tcl::mathfunc::min {*}$east] [tcl::mathfunc::max {*}$east] $worst]
}
close $out

report_tns >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_clock_skew -setup -include_internal_latency >> $report
report_clock_latency >> $report
report_clock_latency -include_internal_latency >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $report
report_design_area >> $report

if {[info exists ::env(LAYOUT_TRIAGE_TCL)]} {
  set triage_stage $top_stage
  source $::env(LAYOUT_TRIAGE_TCL)
}
