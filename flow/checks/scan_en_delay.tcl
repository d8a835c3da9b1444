# Delay from scan_en to every scan_out bit on the top's final layout, one corner a session
# No sign-off mode times this path, because each mode holds scan_en constant. The session loads
# no mode's constraints: the path is combinational, from the scan_en pin through its buffer tree
# and the scan_out gates to the pins, timed with 5% derate as the constraints give it, a BUFx4
# driving scan_en and 10 fF on each scan_out, on the final report's extraction. It writes the
# longest (late) and shortest (early) delay of each bit, and fails when a bit has no path or its
# late delay plus the scan_out budget exceeds the scan_en setup that the tester gives.
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set setup_ps $::env(CHECK_SCAN_EN_SETUP_PS)
set budget_ps $::env(CHECK_SCAN_OUT_BUDGET_PS)
file mkdir $out

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design fec_top]} {
  error "fec_top does not link"
}
read_spef $::env(CHECK_SPEF)

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_load 10 [get_ports scan_out*]

set bits [get_ports scan_out*]
if {[llength $bits] != 28} {
  error "found [llength $bits] scan_out bits, expected 28"
}
set scale [sta::unit_scale time]
set results [open $out/scan_en_delay_$corner.txt w]
puts $results "corner $corner time_unit $scale"
set worst_late 0.0
set worst_name ""
set failures {}
foreach bit [lsort -dictionary [lmap port $bits { get_full_name $port }]] {
  set row [list $bit]
  foreach {kind delay} {late max early min} {
    set path [lindex [find_timing_paths -unconstrained -path_delay $delay -from [get_ports scan_en] -to [get_ports $bit]] 0]
    if {$path eq ""} {
      lappend failures "$bit: no $kind path from scan_en"
      lappend row none
      continue
    }
    # Without clocks the path starts at 0, so the arrival at its last point is the delay.
    set last [lindex [get_property $path points] end]
    set value [expr {[get_property $last arrival] * $scale / 1e-12}]
    lappend row [format %.1f $value]
    if {$kind eq "late" && $value > $worst_late} {
      set worst_late $value
      set worst_name $bit
    }
  }
  puts $results [join $row " "]
}
set need [expr {$worst_late + $budget_ps}]
puts $results [format "worst late %.1f ps at %s; with the scan_out budget of %.0f ps %.1f ps against the scan_en setup of %.0f ps" \
  $worst_late $worst_name $budget_ps $need $setup_ps]
if {$need > $setup_ps} {
  lappend failures [format "late delay %.1f ps plus budget %.0f ps exceeds the scan_en setup of %.0f ps" $worst_late $budget_ps $setup_ps]
}
foreach failure $failures {
  puts $results "FAIL $failure"
}
puts $results [expr {[llength $failures] ? "SCAN EN DELAY FAIL" : "SCAN EN DELAY PASS"}]
close $results
exit [expr {[llength $failures] ? 1 : 0}]
