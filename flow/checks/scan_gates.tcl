# scan_out gates against their port buffers on a stage's database
read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A gate may stand at most 20 um from its port buffer, centre to centre along both axes. The
# gated net is then a local wire of about 3.5 fF that the gate drives without a repeater, and
# legalization, which spreads the pairs over the last rows at the east edge, keeps well inside
# it. Release 1.2's placement left 24 gates 240 to 1,185 um away, behind repeater strings.
set limit_um 20.0

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_gate\.g_bit\\?\[(\d+)\\?\]\.u_and$} [$inst getName] -> index]} {
    dict set gates $index $inst
  }
}

set results [open $::env(CHECK_OUT) w]
puts $results "bit gate_x gate_y buffer_x buffer_y distance_um drives_buffer"
set failures {}
set worst 0.0
set worst_bit ""
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  if {![regexp {^scan_out\[(\d+)\]$} $bterm -> index]} continue
  set buffer [$block findInst scan_out_buffer_$index]
  if {![dict exists $gates $index] || $buffer eq "NULL"} {
    lappend failures "$bterm: no gate or no port buffer"
    continue
  }
  set gate [dict get $gates $index]
  lassign [centre $gate] gate_x gate_y
  lassign [centre $buffer] buffer_x buffer_y
  set distance [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]

  # The gate must also drive its buffer alone, with no repeater between them.
  set loads [lmap iterm [[[$gate findITerm Y] getNet] getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
  set direct [expr {[llength $loads] == 1 && [lindex $loads 0] eq $buffer}]
  set load_names [join [lmap load $loads { $load getName }] ", "]

  puts $results [format "%s %.2f %.2f %.2f %.2f %.2f %s" $bterm $gate_x $gate_y $buffer_x $buffer_y $distance \
    [expr {$direct ? "yes" : "no"}]]
  if {$distance > $worst} {
    set worst $distance
    set worst_bit $bterm
  }
  if {$distance > $limit_um} {
    lappend failures [format "%s: gate %.2f um from its port buffer" $bterm $distance]
  }
  if {!$direct} {
    lappend failures "$bterm: the gate drives $load_names, not scan_out_buffer_$index alone"
  }
}
if {[dict size $gates] != 28} {
  lappend failures "[dict size $gates] scan_out gates, expected 28"
}

foreach failure $failures {
  puts $results "FAIL $failure"
}
puts $results [format "%s: worst %.2f um at %s, limit %.1f um" \
  [expr {[llength $failures] ? "SCAN GATES FAIL" : "SCAN GATES PASS"}] $worst $worst_bit $limit_um]
close $results
exit [expr {[llength $failures] ? 1 : 0}]
