# Timing view of one corner, and the abstract, from the final layout
# The session loads one corner only. With several loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib $::env(ENGINE_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ENGINE_DB)

set ::clock_tree_built 1
read_sdc $::env(ENGINE_VIEW_SDC)
read_spef $::env(ENGINE_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(ENGINE_VIEW_CORNER)
write_timing_model -library_name fec_engine_$corner -cell_name fec_engine \
  $::env(ENGINE_VIEWS)/fec_engine_$corner.lib

if {[info exists ::env(ENGINE_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ENGINE_VIEW_LEF)
}
