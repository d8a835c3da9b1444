# Hold repair on the routed layout
# The repairs after the tree and after global routing leave some port and engine-boundary paths
# short once the routed wires are extracted (run top-s2: -16.3 ps at FF on 351 endpoints). They
# get hold cells here, timed on the extracted layout, and only the nets they touch are routed
# again. Unchanged cells stay where they are.
source $::env(TOP_SETTINGS_DIR)/final_layers.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
write_def $::env(RESULTS_DIR)/5_2_route_hold.def
exec env EXTRACT_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
  EXTRACT_DEF=$::env(RESULTS_DIR)/5_2_route_hold.def EXTRACT_SPEF=$::env(RESULTS_DIR)/5_2_route_hold.spef \
  openroad -no_init -exit -threads 1 $::env(TOP_SETTINGS_DIR)/extract.tcl \
  > $::env(LOG_DIR)/5_2_route_hold_extract.log 2>@1
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_2_route_hold.spef
}
set block [ord::get_db_block]

# The trim's swaps need no new wiring, so the cells that count as changed are taken after it, but
# for the cells that it resized to another width.
global_route -start_incremental
source $::env(TOP_SETTINGS_DIR)/clock_trim.tcl
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach name $::top_trim_resized {
  dict unset masters $name
}
source $::env(TOP_SETTINGS_DIR)/scan_in_buffers.tcl

source $::env(TOP_SETTINGS_DIR)/hold_margins.tcl
top_hold_margins $::env(TOP_ROUTED_HOLD_MARGIN) $::env(TOP_ROUTED_HOLD_MARGINS)
repair_timing -hold -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) -verbose
top_hold_margins_clear

# The repair sizes cells down where that costs setup nothing, which left one gate driving
# 0.40 ns of slew against 0.32 (run top-s3), so slew and capacitance are mended after it.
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
foreach net $::top_trim_nets {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_hold.tcl: [llength $changed] new or resized cells, [dict size $nets] nets routed again"

global_route -end_incremental
detailed_route {*}$::all_args

source $::env(TOP_SETTINGS_DIR)/eco.tcl
