# Timing view of one corner, and the abstract where asked, from the final layout
# The session loads one corner only. With several loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses a level up.
source [file join [file dirname [info script]] load.tcl]
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set level $::env(HANDOFF_LEVEL)
write_timing_model -library_name ${level}_$::env(HANDOFF_CORNER) -cell_name $level $::env(HANDOFF_LIB)

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
