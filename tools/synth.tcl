# Synthesis of one level, driven by SYNTH_* variables from tools/tools.mk
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  if {$default eq ""} { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting SYNTH_THREADS]

# libraries, slow corner first so that it sets the units
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef -tech [setting SYNTH_TECH_LEF]
read_lef -library {*}[setting SYNTH_CELL_LEFS]

# Every constant output gets its own tie cell, so that the scan stitcher can take scan_out off it alone.
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_design_rules -keep_tap_names

# Registers pair by name with the RTL for the sign-off's register check and for equivalence.
set_register_policy keep
set_keep_registers

set_reset_inputs [setting SYNTH_RESETS]
read_rtl -top $top -ignore_assertions {*}[setting SYNTH_FILES]
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

report_results > $out/results.txt
report_design_area > $out/area.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt

write_netlist $out/$top.v
