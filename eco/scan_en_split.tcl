# scan_en to scan_out of each bit, split at its gate: the scan_en tree up to the gate's B pin,
# the gate, and the gate to the pin
# Timed as flow/checks/scan_en_delay.tcl times the whole path, latest arrivals, one corner a session.
set corner $::env(CHECK_CORNER)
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

set scale [expr {[sta::unit_scale time] / 1e-12}]
set results [open $::env(CHECK_OUT) w]
puts $results "corner $corner, ps: bit, gate B, gate Y, pin; tree, gate, gate to pin"
foreach bit [lsort -dictionary [lmap port [get_ports scan_out*] { get_full_name $port }]] {
  regexp {\[(\d+)\]} $bit -> index
  set path [lindex [find_timing_paths -unconstrained -path_delay max -from [get_ports scan_en] -to [get_ports $bit]] 0]
  if {$path eq ""} {
    error "no path from scan_en to $bit"
  }
  set at_b ""
  set at_y ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set time [expr {[get_property $point arrival] * $scale}]
    if {[string match "u_scan_gate.g_bit\\\[$index\\\].u_and/B" $name]} {
      set at_b $time
    } elseif {[string match "u_scan_gate.g_bit\\\[$index\\\].u_and/Y" $name]} {
      set at_y $time
    }
    set at_pin $time
  }
  if {$at_b eq "" || $at_y eq ""} {
    error "the path to $bit does not pass u_scan_gate.g_bit\[$index\].u_and"
  }
  puts $results [format "%s %.1f %.1f %.1f; %.1f %.1f %.1f" $bit $at_b $at_y $at_pin $at_b [expr {$at_y - $at_b}] [expr {$at_pin - $at_y}]]
}
close $results
