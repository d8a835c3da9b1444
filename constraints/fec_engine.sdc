# fec_engine constraints, in ps and fF

# The flow runs with no mode set and leaves scan_en and test_mode free, so that repair sees
# functional and shift paths together. Sign-off sets SIGNOFF_MODE to func or shift.
set mode flow
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "fec_engine.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 709.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
if {$mode eq "func"} {
  # Outside test the top holds scan_en low, so the scan multiplexers pass functional data only.
  set_case_analysis 0 [get_ports scan_en]
  # Outside test the top holds test_mode low, so the clock gates open by their enables alone.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift mode holds scan_en high, so only the chains are timed between flip-flops.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode holds test_mode high, so every clock gate is open while the chains shift.
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry 10% on top of the 5% above.
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeram_256x128]

# port environment
# Each output drives the top's wire to its clamp in the station below the engine, up to about
# 100 um (20 fF) in the top's layout.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [all_outputs]

# port budgets
# Every port is registered just inside the engine and just outside it in the top's spine
# station, so each side of the boundary gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {$period / 2.0}]

set_input_delay {*}$outside -max $half [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# out_ready enables the output register in its own cycle, as valid/ready asks of a sender, so it
# is the one input that meets logic before a register. The station drives it straight from its
# ready register below the engine, so the top's side takes 250 ps and the engine the rest.
if {$mode ne "shift"} {
  set_input_delay {*}$outside -max 250 [get_ports out_ready]
}

# test controls in the flow
if {$mode eq "flow"} {
  # scan_en and test_mode are static in func mode and change at the 10 ns shift clock in shift
  # mode, so the flow gives them 14 cycles of 709 ps for setup and keeps their hold check.
  set_multicycle_path -setup 14 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 13 -from [get_ports {scan_en test_mode}]
}
