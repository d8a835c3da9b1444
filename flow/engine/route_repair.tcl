# Setup and hold repair on the routed engine
# The global route's estimate reads setup 80 to 110 ps below the extracted layout, and a setup
# repair on it crowded the band under the banks (runs/engine_recovery.rst), so the repair after
# global routing mends hold only. The paths that the extraction then finds short are mended here,
# timed on OpenROAD's extraction as sign-off times them, and only the nets at new or resized cells
# are routed again. Unchanged cells stay where they are.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
write_def $::env(RESULTS_DIR)/5_2_route_repair.def
exec env EXTRACT_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
  EXTRACT_DEF=$::env(RESULTS_DIR)/5_2_route_repair.def EXTRACT_SPEF=$::env(RESULTS_DIR)/5_2_route_repair.spef \
  openroad -no_init -exit -threads 1 $::env(ENGINE_ROOT)/flow/top/extract.tcl \
  > $::env(LOG_DIR)/5_2_route_repair_extract.log 2>@1
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_2_route_repair.spef
}
set block [ord::get_db_block]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
source $::env(ENGINE_SETTINGS_DIR)/hold_margins.tcl
engine_hold_margins $::env(ENGINE_ROUTED_HOLD_MARGIN) $::env(ENGINE_ROUTED_HOLD_MARGINS)
repair_timing -setup_margin $::env(ENGINE_ROUTED_SETUP_MARGIN) -hold_margin $::env(ENGINE_ROUTED_HOLD_MARGIN) -verbose
engine_hold_margins_clear
repair_design

# New and resized cells are legalized around the locked rest.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net at a new or resized cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_repair.tcl: [llength $changed] new or resized cells, [dict size $nets] nets routed again"

global_route -end_incremental
detailed_route {*}$::all_args
