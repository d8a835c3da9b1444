# Clock arrival at every register of a final engine layout in one corner, func mode
# CHECK_LIBS, CHECK_NETLIST, CHECK_SPEF and CHECK_SDC give the corner's timing, CHECK_OUT the
# table. With CHECK_NO_DRIVER = 1 the SDC's set_driving_cell lines are left out, as the views are
# written.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design fec_engine]} {
  error "fec_engine does not link"
}
read_spef $::env(CHECK_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_NO_DRIVER)] && $::env(CHECK_NO_DRIVER)} {
  set sdc $::env(CHECK_OUT).sdc
  set in [open $::env(CHECK_SDC)]
  set out [open $sdc w]
  foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Registers, clock gates and banks apart, each at its early and late arrival of the rising edge
set out [open $::env(CHECK_OUT) w]
puts $out [join {pin kind early_ps late_ps} \t]
set count 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    set kind bank
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    set kind register
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $out [join [list [get_full_name $pin] $kind $early $late] \t]
  incr count
}
close $out
if {!$count} {
  error "clock_insertion.tcl: clk reaches no register"
}
puts "clock_insertion.tcl: $count clock pins written to $::env(CHECK_OUT)"
