# Static IR trial of the top grid at the estimated workload power, in OpenROAD
#

set root [expr {[info exists ::env(TOP_ROOT)] ? $::env(TOP_ROOT) : [pwd]}]
set out $::env(TOP_IR_OUT)
file mkdir $out
source $::env(TOP_FLOORPLAN_DATA)

# estimate
# Each engine draws 40 mW at the workload, 17 mW of it in its eight SRAMs (2.0 mW each above
# their Liberty power). The top's own cells are timed from the netlist at a toggle rate of
# 0.15 a cycle on data and inputs, and their clock tree, not built yet, adds a third to the
# flops' clock power.
set engine_mw 40.0
set data_activity 0.15
set tree_share 0.33
set supply 0.7
set limits {top 2.1 engine 0.3}

# design
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_def $::env(TOP_DEF_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# The platform gives M8 and M9 no resistance. Sign-off takes 0.01 kohm/um at the minimum width
# of 40 nm (0.4 ohm a square), so the trial does too.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/fec_top.sdc
set_power_activity -global -activity $data_activity -duty 0.5
set_power_activity -input -activity $data_activity -duty 0.5

# top power
set block [ord::get_db_block]
set placed 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
}
with_output_to_variable power_text { report_power }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  error "ir_trial.tcl: no total in report_power"
}
regexp -line {^Sequential\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> seq_internal seq_switching seq_leakage seq_total
set top_w [expr {$total + $tree_share * $seq_internal}]

# Before placement the top's power is spread evenly over the spine's tap cells, which stand on
# every row at a fixed pitch. After placement each cell draws its own power and only the clock
# tree's allowance rides on the taps.
lassign $top_spine spine_x0 spine_y0 spine_x1 spine_y1
set carriers {}
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  if {[lindex [$inst getLocation] 1] / 1000.0 < $spine_y1} {
    lappend carriers $inst
  }
}
set spread_w [expr {$placed < $cells ? $top_w : $tree_share * $seq_internal}]
if {$placed < $cells} {
  # The floorplan has only the tie cells placed, beside the ports and off the rows, which leaves
  # them unconnected until legalization. They are taken out here, their power being in the spread.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
    $inst setPlacementStatus NONE
  }
}
set share [expr {$spread_w / [llength $carriers]}]
foreach inst $carriers {
  set_pdnsim_inst_power -inst [$inst getName] -power $share
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $top_engine_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$engine_mw / 1000.0}]
  }
}

# sources
# Each bump feeds its net at points on that net's M9 straps under the pad, one every 2.5 um
# along each strap.
set step 2.5
set half [expr {$top_pad_size / 2.0}]
set toml [open $out/sources.toml w]
puts $toml "# Written by scripts/ir_trial.tcl from the floorplan's grid and bump plan\n\[power.sources\]"
foreach net_name {VDD VDDS VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}] [expr {([$box xMax] - [$box xMin]) / 1000.0}]]
    }
  }
  set volts [expr {$net_name eq "VSS" ? 0.0 : $supply}]
  set vsrc [open $out/vsrc_$net_name.csv w]
  set points {}
  set bumps 0
  foreach bump $top_bumps {
    lassign $bump bump_net bump_x bump_y
    if {$bump_net ne $net_name} continue
    incr bumps
    set found 0
    foreach strap $straps {
      lassign $strap x y0 y1 width
      if {abs($x - $bump_x) > $half - $width / 2} continue
      set low [expr {max($bump_y - $half, $y0) + $width / 2}]
      set high [expr {min($bump_y + $half, $y1) - $width / 2}]
      for {set y $low} {$y <= $high + 1e-6} {set y [expr {$y + $step}]} {
        puts $vsrc [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $volts]
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
        incr found
      }
    }
    if {!$found} {
      error "ir_trial.tcl: the $net_name bump at ($bump_x, $bump_y) lies over no $net_name strap on M9"
    }
  }
  close $vsrc
  puts $toml "$net_name = \[\n  [join $points ",\n  "],\n\]"
  dict set point_count $net_name [llength $points]
  dict set bump_count $net_name $bumps
}
close $toml

# analysis
set summary [open $out/summary.txt w]
puts $summary [format "top cells %d (%d placed), top power %.2f mW (cells %.2f, clock tree allowance %.2f), engines %.1f mW each" \
  $cells $placed [expr {$top_w * 1e3}] [expr {$total * 1e3}] [expr {$tree_share * $seq_internal * 1e3}] $engine_mw]
puts $summary [format "%-5s %6s %7s %9s %10s %8s" net bumps points drop_mV drop_pct at_1.25x]
set worst 0
foreach net_name {VDD VDDS VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VSS" ? 0.0 : $supply}]
  analyze_power_grid -net $net_name -vsrc $out/vsrc_$net_name.csv -voltage_file $out/voltage_$net_name.csv
  # The worst drop is read off the voltage at every instance's supply pin.
  set voltages [open $out/voltage_$net_name.csv]
  gets $voltages
  set drop ""
  while {[gets $voltages line] >= 0} {
    set volts [lindex [split $line ,] end]
    set here [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
    if {$drop eq "" || $here > $drop} {
      set drop $here
    }
  }
  close $voltages
  if {$drop eq ""} {
    error "ir_trial.tcl: no instance voltages for $net_name"
  }
  set percent [expr {100.0 * $drop / $supply}]
  set worst [expr {max($worst, $percent)}]
  puts $summary [format "%-5s %6d %7d %9.2f %10.3f %8.3f" $net_name [dict get $bump_count $net_name] \
    [dict get $point_count $net_name] [expr {$drop * 1e3}] $percent [expr {1.25 * $percent}]]
}
set verdict [expr {$worst <= [dict get $limits top] ? "within" : "over"}]
puts $summary [format "worst %.3f%% against the top's share of %.1f%% (%s); with the engine's %.1f%% the chain is %.3f%% of 2.4%%" \
  $worst [dict get $limits top] $verdict [dict get $limits engine] [expr {$worst + [dict get $limits engine]}]]
close $summary
if {$verdict ne "within"} {
  error "ir_trial.tcl: worst drop [format %.3f $worst]% is over the top's share"
}
