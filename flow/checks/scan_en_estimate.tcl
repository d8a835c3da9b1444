# Estimated delay from scan_en to every scan_out bit on a placed database
# The placement estimate of the wires stands in for extraction, so the figures compare
# placements and are not the final layout's delay. The path is timed as make top-scan-en-delay
# times it on the final layout.
set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_load 10 [get_ports scan_out*]

set scale [sta::unit_scale time]
set results [open $::env(CHECK_OUT) w]
puts $results "corner $corner, placement estimate"
puts $results "bit late_ps early_ps stages"
set worst 0.0
set worst_bit ""
foreach bit [lsort -dictionary [lmap port [get_ports scan_out*] { get_full_name $port }]] {
  set row [list $bit]
  set stages none
  foreach delay {max min} {
    set path [lindex [find_timing_paths -unconstrained -path_delay $delay -from [get_ports scan_en] -to [get_ports $bit]] 0]
    if {$path eq ""} {
      lappend row none
      continue
    }
    set points [get_property $path points]
    set value [expr {[get_property [lindex $points end] arrival] * $scale / 1e-12}]
    lappend row [format %.1f $value]
    if {$delay eq "max"} {
      # Each cell on the path gives an input and an output point.
      set stages [expr {([llength $points] - 2) / 2}]
      if {$value > $worst} {
        set worst $value
        set worst_bit $bit
      }
    }
  }
  lappend row $stages
  puts $results [join $row " "]
}
puts $results [format "worst late %.1f ps at %s" $worst $worst_bit]
close $results
