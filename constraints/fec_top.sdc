# fec_top constraints, in ps and fF

# The flow runs with no mode set and leaves scan_en and test_mode free, so that repair sees
# functional and shift paths together. Sign-off sets SIGNOFF_MODE to func, off or shift.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func off shift}} {
  error "fec_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000.0
  set apb_period 10000.0
} else {
  set core_period 709.0
  set apb_period 5000.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
if {$mode in {func off}} {
  # Outside test scan_en is held low, so the scan multiplexers pass functional data only.
  set_case_analysis 0 [get_ports scan_en]
  # Outside test test_mode is held low, so each clamp follows its station's clamp flop.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift holds scan_en high, so only the chains are timed between flip-flops.
  set_case_analysis 1 [get_ports scan_en]
  # Shift holds test_mode high, which opens every clamp so that the engine chains pass.
  set_case_analysis 1 [get_ports test_mode]
}

# engines off
if {$mode eq "off"} {
  # With the engines unpowered every station's clamp flop holds 0, which forces each clamp
  # output low and leaves the top timed alone. The flops are the stations' clamp_q registers.
  set clamp_flops {}
  foreach register [all_registers -cells] {
    if {[string match *u_station.clamp_q* [get_full_name $register]]} {
      lappend clamp_flops $register
    }
  }
  if {[llength $clamp_flops] != 6} {
    error "fec_top.sdc: found [llength $clamp_flops] clamp flops, expected one in each of the six stations"
  }
  foreach flop $clamp_flops {
    foreach pin [get_pins -of_objects $flop -filter "direction == output"] {
      set inverted [string match *N [get_property $pin lib_pin_name]]
      # The clamp flop of an engine that is off holds 0, seen as 1 on an inverting output.
      set_case_analysis $inverted $pin
    }
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only and carry 10% on top of the 5% above. At this level they
# stand inside the engines' timing views, so the derate binds only where their cells are loaded.
set typical_only [get_lib_cells -quiet */fakeram_256x128]
if {[llength $typical_only]} {
  set_timing_derate -early 0.85 -cell_delay $typical_only
  set_timing_derate -late 1.15 -cell_delay $typical_only
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Each budget counts from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set ingress_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 280 $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max 280 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

set egress_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 320 $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out
set_input_delay {*}$core_outside -max 320 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 2500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# scan ports
# The tester drives the chains a quarter of the shift period from the edge. The layout stitches
# the APB flops into the last chain, on pclk alone, so its two ports count from pclk and the
# others from the core clock.
set apb_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set apb_scan_in [get_ports [format {scan_in[%d]} $apb_chain]]
set apb_scan_out [get_ports [format {scan_out[%d]} $apb_chain]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_in [get_ports [format {scan_in[%d]} $chain]]
  lappend core_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$core_outside -max 2500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 2500 $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max 2500 $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out
if {$mode ne "shift"} {
  # The chains move only at the 10 ns shift clock and stand still otherwise, so scan_in gets
  # 14 cycles of 709 ps for setup along the spine, and keeps its hold check.
  set_multicycle_path -setup 14 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 13 -from [get_ports {scan_in[*]}]
}

# test controls in the flow
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
  # scan_en and test_mode are static in func mode and change at the 10 ns shift clock in shift
  # mode, so the flow gives them 14 cycles of 709 ps for setup and keeps their hold check.
  set_multicycle_path -setup 14 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 13 -from [get_ports {scan_en test_mode}]
  # The APB flops see the same two ports, which are timed against clk. They change only while
  # the tester holds both clocks at the shift waveform, so they have no path to pclk here.
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
  # With scan_en free the gated scan outputs pass the chains' last flops, which move only while
  # scan_en is high, at the 10 ns shift clock, so the flow gives them the same 14 cycles. In
  # func and off scan_en is held low and no path reaches scan_out.
  set_multicycle_path -setup 14 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 13 -to [get_ports {scan_out[*]}]
}

# pclk and clk
# Shift drives both clock ports with one tester waveform, but no chain crosses between the two
# trees, because the APB flops have a chain of their own. Every path between the clocks is then
# a functional one, which the scan flops ignore while scan_en is high, so the bounds below hold
# in every mode.

# The APB bridge hands an access over by a four-phase request and acknowledge with held data.
# The request, the held address, write flag and data cross to clk, and the acknowledge, held
# read data and error cross back. Each path is bounded by one core period, well inside the two
# destination cycles of the synchronizer that releases the held data.
set_max_delay 709 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Synchronizer and held-data paths have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge, read data and error back to pclk, bounded as above.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold relation between the two clocks, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# power handshake
# pmu_vdds_ack comes from the power controller without a clock and enters a two-flop
# synchronizer. One core period bounds its wire to the first stage.
set_input_delay -clock clk 0 [get_ports pmu_vdds_ack]
set_max_delay 709 -ignore_clock_latency -from [get_ports pmu_vdds_ack]
# Asynchronous input, no hold relation to clk.
set_false_path -hold -from [get_ports pmu_vdds_ack]
# The power controller samples pmu_vdds_req without a clock. One core period bounds the path
# from the request flop, so that the pin follows the sequencer's state in the next cycle.
set_output_delay -clock clk 0 [get_ports pmu_vdds_req]
set_max_delay 709 -ignore_clock_latency -to [get_ports pmu_vdds_req]
if {$mode eq "flow"} {
  # test_mode reaches pmu_vdds_req through one OR cell and is held still in every mode (0 in
  # func and off, 1 in shift), so that path never switches. In the flow it would count from the
  # registers' mean arrival, which the bound above cannot leave out.
  set_false_path -from [get_ports test_mode] -to [get_ports pmu_vdds_req]
}

# resets
# rst_n is asynchronous to clk and enters one two-flop synchronizer at the west end, which
# passes the reset on to the stations one cycle each. One core period bounds the wire from the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous input, no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous to pclk and enters the bridge's reset synchronizer. One pclk period
# bounds it.
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# Asynchronous input, no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]
