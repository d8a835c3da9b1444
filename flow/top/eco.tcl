# Port and engine-boundary ECO on the routed layout
# The flow's timer holds both corners in one session and read the stream ports up to 14 ps away
# from sign-off at FF (runs top-r9 to top-r11), so its repair left a few port paths just short.
# Here the routed layout is extracted in OpenROAD and timed in OpenSTA one corner a session, as
# sign-off does, and the few endpoints short of setup at SS or hold at FF are mended in rounds.
# A cell is swapped for its twin of the other threshold voltage, which has the same footprint
# and needs no new wiring: RVT to LVT on a path short of setup, LVT to RVT on one short of hold.
# Each swap stays only if the other corner's check still meets its target when timed again.
# Delay buffers go in only where setup has room for a whole one, and their nets are routed again.
set ::eco $::env(RESULTS_DIR)/eco
file mkdir $::eco
set block [ord::get_db_block]

# Targets in ps, 2 ps of setup and 1 ps of hold above the top's goals of 10 and 5 ps. Hold out of
# the engines keeps 8 ps, because flat timing reads those paths up to 6.4 ps worse at FF than the
# engine's views do (runs/flat_timing.rst).
set ::hold_target 6.0
set ::engine_hold_target 8.0
set ::setup_target 12.0

# Delay buffers are LVT, whose delay grows less from FF to SS than an RVT one's: about 8 ps at
# FF and 20 ps at SS in front of a register's D pin.
set delay_master BUFx2_ASAP7_75t_L
set delay_ff 8.0
set delay_ss 20.0

set ::physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [llength [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]]
    if {!$signals} {
      lappend ::physical [$master getName]
    }
  }
}

proc eco_extract {tag} {
  write_def $::eco/$tag.def
  exec env EXTRACT_LEFS=[concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
    EXTRACT_DEF=$::eco/$tag.def EXTRACT_SPEF=$::eco/$tag.spef \
    openroad -no_init -exit -threads 1 $::env(TOP_SETTINGS_DIR)/extract.tcl > $::eco/${tag}_extract.log 2>@1
  return $::eco/$tag.spef
}

# {SS {endpoint {setup hold cell master delay ...}} FF {...}} of the layout as it stands
proc eco_timing {tag spef} {
  write_verilog -remove_cells $::physical $::eco/$tag.v
  set result {}
  foreach corner {SS FF} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    exec env ECO_LIBS=$libs ECO_NETLIST=$::eco/$tag.v ECO_SPEF=$spef ECO_SDC=$::env(TOP_SDC) \
      ECO_OUT=$::eco/${tag}_$corner.tsv sta -no_init -exit -threads 2 $::env(TOP_SETTINGS_DIR)/eco_timing.tcl \
      > $::eco/${tag}_$corner.log 2>@1
    set handle [open $::eco/${tag}_$corner.tsv]
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      set marker [lsearch -exact $fields HOLD]
      dict set result $corner [lindex $fields 0] [lrange $fields 1 $marker-1]
      dict set result ${corner}_hold [lindex $fields 0] [lrange $fields $marker+1 end]
    }
    close $handle
    if {![dict exists $result $corner]} {
      error "eco.tcl: no endpoints timed at $corner"
    }
  }
  set setup [tcl::mathfunc::min {*}[lmap {name entry} [dict get $result SS] { lindex $entry 0 }]]
  set hold [tcl::mathfunc::min {*}[lmap {name entry} [dict get $result FF] { lindex $entry 1 }]]
  puts [format "eco.tcl: %s, worst setup at SS %.1f ps, worst hold at FF %.1f ps" $tag $setup $hold]
  return $result
}

proc hold_target_of {entry} {
  if {[lsearch -exact [lrange $entry 2 end] fec_engine] >= 0} {
    return $::engine_hold_target
  }
  return $::hold_target
}

proc slack_of {timing corner name index} {
  if {![dict exists $timing $corner $name]} {
    return 1e9
  }
  lindex [dict get $timing $corner $name] $index
}

set spef [eco_extract before]
set timing [eco_timing before $spef]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# rounds of twin swaps
set tried {}
set swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set pending {}
  dict for {name entry} [dict get $timing SS] {
    if {[lindex $entry 0] < $::setup_target} {
      lappend pending $name setup _ASAP7_75t_R _ASAP7_75t_L
    }
  }
  dict for {name entry} [dict get $timing FF] {
    if {[lindex $entry 1] < [hold_target_of $entry]} {
      lappend pending $name hold _ASAP7_75t_L _ASAP7_75t_R
    }
  }
  if {![llength $pending]} break

  # Cells on the path of another endpoint that is close to its target at the other corner are
  # left alone, because the tready cone shares its first cells between setup-critical and
  # hold-critical registers, and a swap there only moves the miss from one to the other.
  set near_hold {}
  set near_setup {}
  dict for {name entry} [dict get $timing SS] {
    if {[lindex $entry 0] < $::setup_target + 3.0} {
      foreach {cell master delay} [lrange $entry 2 end] { dict lappend near_setup $cell $name }
    }
  }
  dict for {name entry} [dict get $timing FF] {
    if {[lindex $entry 1] < [hold_target_of $entry] + 3.0 && [dict exists $timing FF_hold $name]} {
      foreach {cell master delay} [dict get $timing FF_hold $name] { dict lappend near_hold $cell $name }
    }
  }
  set moves {}
  foreach {name check from to} $pending {
    if {![dict exists $timing SS $name]} continue
    if {$check eq "setup"} {
      set path [lrange [dict get $timing SS $name] 2 end]
    } else {
      set path [dict get $timing FF_hold $name]
    }
    set candidates {}
    foreach {cell master delay} $path {
      if {$check eq "setup"} {
        set near $near_hold
      } else {
        set near $near_setup
      }
      set shared [expr {[dict exists $near $cell] && [lsearch -exact -not [dict get $near $cell] $name] >= 0}]
      if {[string match *$from $master] && !$shared && ![dict exists $tried $cell] && ![dict exists $moves $cell]} {
        lappend candidates [list $cell $master $delay]
      }
    }
    # Setup takes the slowest cell first, hold the fastest, to stay close to the target.
    set order [expr {$check eq "setup" ? "-decreasing" : "-increasing"}]
    set candidate [lindex [lsort -real $order -index 2 $candidates] 0]
    if {$candidate eq ""} {
      puts "eco.tcl: round $round, $name short of $check, no cell left to swap"
      continue
    }
    lassign $candidate cell master
    set twin [[ord::get_db] findMaster [string map [list $from $to] $master]]
    set inst [$block findInst $cell]
    if {$twin eq "NULL" || $inst eq "NULL"} {
      dict set tried $cell 1
      continue
    }
    $inst swapMaster $twin
    dict set moves $cell [list $master $name $check]
    dict set tried $cell 1
  }
  if {![dict size $moves]} break
  set before $timing
  set timing [eco_timing round$round $spef]
  # A swap stays only if no endpoint whose path runs through the cell falls below its target at
  # the other corner, or further below it than it was.
  set reverted 0
  dict for {cell move} $moves {
    lassign $move master name check
    set kept 1
    dict for {end entry} [dict get $timing SS] {
      if {$check eq "setup"} {
        set through [expr {[dict exists $timing FF_hold $end] && [lsearch -exact [dict get $timing FF_hold $end] $cell] >= 0}]
      } else {
        set through [expr {[lsearch -exact [lrange $entry 2 end] $cell] >= 0}]
      }
      if {!$through} continue
      if {$check eq "setup"} {
        set now [slack_of $timing FF $end 1]
        set was [slack_of $before FF $end 1]
        set target [hold_target_of $entry]
      } else {
        set now [slack_of $timing SS $end 0]
        set was [slack_of $before SS $end 0]
        set target $::setup_target
      }
      if {$now < $target && $now < $was} {
        set kept 0
        break
      }
    }
    if {$kept} {
      incr swaps
      puts "eco.tcl: round $round, $cell to [[[$block findInst $cell] getMaster] getName] for $check at $name"
    } else {
      [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
      incr reverted
      puts "eco.tcl: round $round, $cell back to $master, for the other check at $end"
    }
  }
  if {$reverted} {
    set timing [eco_timing round${round}_kept $spef]
  }
}

# delay buffers where a swap could not mend hold
global_route -start_incremental
set inserted 0
dict for {name entry} [dict get $timing FF] {
  set hold [lindex $entry 1]
  set target [hold_target_of $entry]
  if {$hold >= $target} continue
  set setup [slack_of $timing SS $name 0]
  # Where setup has no room for every buffer that hold wants, the count that leaves the two
  # checks equally far from their targets is taken, and setup never goes below 1 ps.
  set count 0
  set best [expr {min($setup - $::setup_target, $hold - $target)}]
  for {set trial 1} {$trial <= int(ceil(($target - $hold) / $delay_ff))} {incr trial} {
    set margin [expr {min($setup - $trial * $delay_ss - $::setup_target, $hold + $trial * $delay_ff - $target)}]
    if {$setup - $trial * $delay_ss < 1.0 || $margin <= $best} break
    set count $trial
    set best $margin
  }
  if {$hold + $count * $delay_ff < $target} {
    puts [format "eco.tcl: %s stays short of hold by %.1f ps, with %.1f ps of setup at SS, after %d delay buffers" \
      $name [expr {$target - $hold - $count * $delay_ff}] [expr {$setup - $count * $delay_ss}] $count]
  }
  if {!$count} continue
  set pin [get_pins [string map {\[ \\[ \] \\]} $name]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_master -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    incr inserted
  }
  puts [format "eco.tcl: %s hold %.1f ps, %d delay buffers" $name $hold $count]
}
puts "eco.tcl: $swaps twin swaps kept, $inserted delay buffers"

# New cells are legalized around the locked rest, and their nets routed again.
if {$inserted} {
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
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
  global_route -end_incremental
  detailed_route {*}$::all_args
} else {
  global_route -end_incremental
}

eco_timing after [eco_extract after]
