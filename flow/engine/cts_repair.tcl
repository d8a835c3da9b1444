# Repair after the clock tree

# Constraints again, with port delays taken from the built tree
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

set engine_stage 4_engine
source $::env(ENGINE_REPORT_TCL)
