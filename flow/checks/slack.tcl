# Slack of a level's final layout in one mode and one corner, timed as sign-off times it
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out
set results [open $out/slack_${mode}_$corner.txt w]

proc record {args} {
  puts $::results [join $args " "]
  flush $::results
}

record mode $mode corner $corner
record netlist $::env(CHECK_NETLIST)
record spef $::env(CHECK_SPEF)
record sdc $::env(CHECK_SDC)

# libraries and netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design $::env(CHECK_LEVEL)]} {
  error "$::env(CHECK_LEVEL) does not link"
}

# The netlist is written without fill, tap and decap cells, so a cell without a Liberty cell
# means a missing library, and its paths would be cut without a word.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] cells have no Liberty cell, first [join [lrange $unlinked 0 4] {, }]"
}
record cells [llength [get_cells -hierarchical *]]

# parasitics
# A SPEF of another layout leaves nets without parasitics, which then time as bare pin loads.
# Only drivers without a load (open carry outputs, unused ports) may stay unannotated.
read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open_drivers 0
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match {Found *} $name]} {
    continue
  }
  set net ""
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  } else {
    error "cannot find the unannotated driver $name"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  } else {
    incr open_drivers
  }
}
if {[llength $bare]} {
  error "[llength $bare] drivers with loads have no parasitics, first [join [lrange $bare 0 4] {, }]"
}
record unannotated $open_drivers

# constraints of the mode, with the clock tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::mode] && $::mode ne $mode} {
  error "the SDC ran in mode $::mode, not $mode"
}
set_propagated_clock [all_clocks]
record time_unit [sta::unit_scale time]

# worst slack, failing endpoints and their total, and the worst path of each check
set paths [open $out/paths_${mode}_$corner.txt w]
foreach {check delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$worst eq ""} {
    record slack $check none
    continue
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  record slack $check $slack [llength $ends] $total $endpoint
  with_output_to_variable report { report_checks -path_delay $delay -format full_clock_expanded -digits 1 }
  puts $paths $report
}
close $paths

record end
close $results
