# Worst setup and hold slack at every data port in mode func, on the final layout or on its timing view
# On the layout the level's own SDC sets the budgets. On the view a wrapper holds the block,
# its clocks start at the pins, and each budget is moved by the clock arrival at the register
# that the layout's budgets count from (HANDOFF_REFERENCE: clock, early and late arrival in ps).
if {$::env(HANDOFF_TIMED) eq "layout"} {
  source [file join [file dirname [info script]] load.tcl]
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  # Once the budgets have asked for a clock arrival, the timer keeps the nets' earlier reduced
  # models, so the parasitics are read a second time.
  read_spef $::env(HANDOFF_SPEF)
} else {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_wrapper

  set reference $::env(HANDOFF_REFERENCE)
  create_clock -name clk -period 709 [get_ports clk]
  create_clock -name pclk -period 5000 [get_ports pclk]
  set_clock_groups -asynchronous -group clk -group pclk
  # The view's arcs count from its clock pins. With ideal clocks the timer takes the view's
  # clock tree arcs as a negative latency, so the wrapper's clocks are propagated.
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 25 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk pclk}]]
  set_load 10 [all_outputs]

  # budgets of the level's SDC, counted from the reference register's clock arrival
  # A late launch and an early capture bound setup, the other way round hold.
  foreach {clock early late} $reference {
    dict set arrival $clock [list $early $late]
  }
  foreach {clock budget ports} {
    clk 280 {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    clk 320 {m_axis_tready}
    pclk 2500 {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
  } {
    lassign [dict get $arrival $clock] early late
    set_input_delay -clock $clock -max [expr {$late + $budget}] [get_ports $ports]
    set_input_delay -clock $clock -min $early [get_ports $ports]
  }
  foreach {clock budget ports} {
    clk 280 {s_axis_tready}
    clk 320 {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    pclk 2500 {apb_prdata[*] apb_pready apb_pslverr}
  } {
    lassign [dict get $arrival $clock] early late
    set_output_delay -clock $clock -max [expr {$budget - $early}] [get_ports $ports]
    set_output_delay -clock $clock -min [expr {-$late}] [get_ports $ports]
  }
}

# one line a port: name, direction, setup slack, hold slack
proc worst_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $port -path_delay $side]
  if {![llength $paths]} {
    return inf
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set table [open $::env(HANDOFF_PORT_SLACK) w]
foreach port [get_ports {s_axis_* m_axis_* apb_*}] {
  puts $table [join [list [get_full_name $port] [get_property $port direction] \
    [worst_slack $port max] [worst_slack $port min]] \t]
}
close $table
