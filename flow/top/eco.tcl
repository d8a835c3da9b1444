# Timing ECO on the routed layout
# The flow's timer holds both corners in one session and read the stream ports up to 14 ps away
# from sign-off at FF (runs top-r9 to top-r11), so its repair left a few port paths just short,
# and a scan input inside a station too (run top-s14). Here the routed layout is extracted in
# OpenROAD and timed in OpenSTA one corner a session, as sign-off does, every endpoint, and the
# few endpoints short of setup at SS or hold at FF are mended in rounds.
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

# Delay buffers are LVT, whose delay grows less from FF to SS than an RVT one's: 9.4 ps at FF and
# 21.8 ps at SS in front of a register's D pin (run top-r19).
set delay_master BUFx2_ASAP7_75t_L
set ::delay_ff 9.0
set ::delay_ss 22.0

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
  # the two corners side by side
  set sessions {}
  # The pins of the short hold paths come from FF, and setup through them from SS, where those
  # ends keep less than 60 ps of hold.
  foreach corner {SS FF} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] limit [list 60 [expr {$::hold_target + 10}]] {
    lappend sessions [open |[list env ECO_LIBS=$libs ECO_NETLIST=$::eco/$tag.v ECO_SPEF=$spef ECO_SDC=$::env(TOP_SDC) ECO_PIN_LIMIT=$limit \
      ECO_OUT=$::eco/${tag}_$corner.tsv sta -no_init -exit -threads 2 $::env(TOP_SETTINGS_DIR)/eco_timing.tcl \
      > $::eco/${tag}_$corner.log 2>@1] w]
  }
  foreach session $sessions {
    close $session
  }
  foreach corner {SS FF} {
    set handle [open $::eco/${tag}_$corner.tsv]
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      set marker [lsearch -exact $fields HOLD]
      set pins [lsearch -exact $fields PINS]
      dict set result $corner [lindex $fields 0] [lrange $fields 1 $marker-1]
      dict set result ${corner}_hold [lindex $fields 0] [lrange $fields $marker+1 $pins-1]
      dict set result ${corner}_pins [lindex $fields 0] [lrange $fields $pins+1 end]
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

# faster cells
# Hold is mended last, by delay buffers at the D pin, and each picosecond of hold bought so costs
# about 2.5 ps of setup at SS. An endpoint whose setup cannot pay for the buffers that its hold
# wants first gets faster cells on its setup path: the LVT twin of an RVT cell, which keeps the
# footprint, or else the next size up of a weak cell. Both gain about three times as much setup
# at SS as they lose hold at FF. A move stays only if its endpoint's setup improved.
proc next_size {master} {
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_([RL])$} $master -> family size fast vt]} {
    return ""
  }
  set value [expr {[string map {p .} [regsub {^p} $size {0.}]]}]
  set best ""
  set best_value 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${family}x(p?\\d+(?:p\\d+)?)f?_ASAP7_75t_L\$" $name -> other]} continue
      set other_value [expr {[string map {p .} [regsub {^p} $other {0.}]]}]
      if {$other_value > $value && $other_value < $best_value} {
        set best $name
        set best_value $other_value
      }
    }
  }
  return $best
}

proc setup_need {timing name} {
  set setup [slack_of $timing SS $name 0]
  set hold [slack_of $timing FF $name 1]
  set entry [dict get $timing FF $name]
  set want [expr {max(0.0, [hold_target_of $entry] - $hold)}]
  expr {$::setup_target + $want * $::delay_ss / $::delay_ff - $setup}
}

set tried {}
set swaps 0
set resized 0
for {set round 1} {$round <= 5} {incr round} {
  set moves {}
  dict for {name entry} [dict get $timing SS] {
    if {![dict exists $timing FF $name] || [setup_need $timing $name] <= 0} continue
    set candidates {}
    foreach {cell master delay} [lrange $entry 2 end] {
      if {[dict exists $tried $cell] || [dict exists $moves $cell]} continue
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      if {[string match *_ASAP7_75t_R $master]} {
        set to [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
      } else {
        set to [next_size $master]
      }
      if {$to ne "" && [[ord::get_db] findMaster $to] ne "NULL"} {
        lappend candidates [list $cell $master $delay $to]
      }
    }
    set candidate [lindex [lsort -real -decreasing -index 2 $candidates] 0]
    if {$candidate eq ""} {
      puts "eco.tcl: round $round, $name short of setup for its hold, no cell left to speed up"
      continue
    }
    lassign $candidate cell master delay to
    [$block findInst $cell] swapMaster [[ord::get_db] findMaster $to]
    dict set moves $cell [list $master $name $to]
    dict set tried $cell 1
  }
  if {![dict size $moves]} break
  set before $timing
  set timing [eco_timing round$round $spef]
  set reverted 0
  dict for {cell move} $moves {
    lassign $move master name to
    if {[slack_of $timing SS $name 0] <= [slack_of $before SS $name 0]} {
      [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
      incr reverted
      puts "eco.tcl: round $round, $cell back to $master, no setup gained at $name"
      continue
    }
    if {[string map {_ASAP7_75t_R _ASAP7_75t_L} $master] eq $to} {
      incr swaps
    } else {
      incr resized
    }
    puts "eco.tcl: round $round, $cell from $master to $to for setup at $name"
  }
  if {$reverted} {
    set timing [eco_timing round${round}_kept $spef]
  }
}

# delay buffers where a swap could not mend hold
global_route -start_incremental
# Where setup has no room for every buffer that hold wants, the count that leaves the two checks
# equally far from their targets is taken, and setup never goes below 1 ps. The margins are taken
# against the goals, without the targets' extra picoseconds.
proc delay_count {setup hold target} {
  set count 0
  set best [expr {min($setup - $::setup_target + 2.0, $hold - $target + 1.0)}]
  for {set trial 1} {$trial <= int(ceil(($target - $hold) / $::delay_ff))} {incr trial} {
    set margin [expr {min($setup - $trial * $::delay_ss - $::setup_target + 2.0, $hold + $trial * $::delay_ff - $target + 1.0)}]
    if {$setup - $trial * $::delay_ss < 1.0 || $margin <= $best} break
    set count $trial
    set best $margin
  }
  return $count
}

set inserted 0
set used_pins {}
dict for {name entry} [dict get $timing FF] {
  set hold [lindex $entry 1]
  set target [hold_target_of $entry]
  if {$hold >= $target} continue
  set setup [slack_of $timing SS $name 0]
  # The buffers go on the endpoint, where they delay every short branch into it. Where the
  # setup there has no room for enough of them to reach the goal, they go on the input pin of the
  # cell that drives the endpoint, if its hold path passes that pin at both corners and the worst
  # setup path through it has more room. That pin is often a branch that the endpoint's setup
  # path does not take (an ingress register's port input into its multiplexer, with the select on
  # the setup path). A pin further up the path is shared with other endpoints' paths, and buffers
  # there added up on the m_axis_tready cone (trial top-r23: setup -29.5 ps), and a branch pin
  # leaves any other short branch as it is (trial top-r28: in_ready at -0.6 ps after two buffers on
  # one input of its driver).
  set load_pin $name
  set count [delay_count $setup $hold $target]
  if {$hold + $count * $::delay_ff < $target - 1.0 && [dict exists $timing SS_pins $name] && [dict exists $timing FF_pins $name]} {
    set rooms [dict get $timing SS_pins $name]
    set pin [lindex [dict get $timing FF_pins $name] end-3]
    set index [lsearch -exact $rooms $pin]
    if {$pin ne $name && $index >= 0 && $index % 2 == 0 && [lindex $rooms $index+1] > $setup} {
      set branch_count [delay_count [lindex $rooms $index+1] $hold $target]
      if {$branch_count > $count} {
        set setup [lindex $rooms $index+1]
        set count $branch_count
        set load_pin $pin
      }
    }
  }
  # A deficit smaller than one buffer takes the RVT twin of the last LVT cell on the hold path
  # instead, about 3 ps at FF for 9 ps at SS, where no endpoint whose setup path runs through
  # that cell would fall below its target.
  if {($count == 0 || $target - $hold <= 3.0) && $setup - 3.0 * ($target - $hold) >= $::setup_target} {
    foreach {cell master delay} [lreverse [dict get $timing FF_hold $name]] {
      lassign [list $delay $master $cell] cell master delay
      if {![string match *_ASAP7_75t_L $master]} continue
      set room 1e9
      dict for {other other_entry} [dict get $timing SS] {
        if {[lsearch -exact [lrange $other_entry 2 end] $cell] >= 0} {
          set room [expr {min($room, [lindex $other_entry 0])}]
        }
      }
      set inst [$block findInst $cell]
      if {$room < $::setup_target + 9.0 || $inst eq "NULL" || [$inst isDoNotTouch]} continue
      $inst swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]
      incr swaps
      puts [format "eco.tcl: %s hold %.1f ps, %s to its RVT twin" $name $hold $cell]
      set count -1
      break
    }
    if {$count <= 0} continue
  }
  if {$hold + $count * $::delay_ff < $target} {
    puts [format "eco.tcl: %s stays short of hold by %.1f ps, with %.1f ps of setup at SS, after %d delay buffers" \
      $name [expr {$target - $hold - $count * $::delay_ff}] [expr {$setup - $count * $::delay_ss}] $count]
  }
  if {!$count} continue
  if {[dict exists $used_pins $load_pin]} {
    puts [format "eco.tcl: %s hold %.1f ps, %s already has delay buffers" $name $hold $load_pin]
    continue
  }
  dict set used_pins $load_pin 1
  set pin [get_pins [string map {\[ \\[ \] \\]} $load_pin]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_master -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    incr inserted
  }
  puts [format "eco.tcl: %s hold %.1f ps, %d delay buffers at %s" $name $hold $count $load_pin]
}
puts "eco.tcl: $swaps twin swaps and $resized larger cells kept, $inserted delay buffers"

# New and resized cells are legalized, and the nets of every cell that moved are routed again.
# A larger cell may find no room with every other cell locked (run top-r18), so the cells within
# a few micrometres of each changed cell stay free to make room.
proc eco_legalize {changed window} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst $changed {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed $inst] >= 0} continue
    lassign [$inst getLocation] x y
    # clock cells stay where they are
    set near [expr {[string match clk* [$inst getName]] ? -1 : 0}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$near == 0 && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set near 1
        break
      }
    }
    if {$near <= 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "eco.tcl: legalization failed, $message"
  }
  return [expr {!$failed}]
}

if {$inserted || $resized} {
  set changed {}
  set places {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set places $name [$inst getLocation]
    set width [[$inst getMaster] getWidth]
    if {![dict exists $masters $name] || [[[ord::get_db] findMaster [dict get $masters $name]] getWidth] != $width} {
      lappend changed $inst
    }
  }
  if {![eco_legalize $changed [ord::microns_to_dbu 5.0]]} {
    # The larger cells go back to their own size, and only the delay buffers are placed.
    set kept {}
    foreach inst $changed {
      set name [$inst getName]
      if {[dict exists $masters $name]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
        incr resized -1
      } else {
        lappend kept $inst
      }
    }
    puts "eco.tcl: larger cells taken back, $resized kept"
    if {![eco_legalize $kept [ord::microns_to_dbu 5.0]]} {
      error "eco.tcl: the delay buffers find no place"
    }
    set changed $kept
  }
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $changed $inst] < 0 && [dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco.tcl: [llength $changed] new or larger cells, [dict size $nets] nets routed again"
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

# twin swaps after the new wiring
# Legalizing the new cells moves their neighbours, and the rerouted nets change a few paths by
# several picoseconds (run top-r19: an ingress register from +14.6 to +5.3 ps of setup). The last
# rounds time the routed result again and swap RVT cells on paths short of setup for their LVT
# twins, which need no new wiring. A swap stays only if no endpoint whose hold path runs through
# the cell falls below its hold target.
set spef [eco_extract after]
set timing [eco_timing after $spef]
for {set round 1} {$round <= 3} {incr round} {
  set moves {}
  dict for {name entry} [dict get $timing SS] {
    if {[lindex $entry 0] >= $::setup_target} continue
    foreach {cell master delay} [lrange $entry 2 end] {
      if {![string match *_ASAP7_75t_R $master] || [dict exists $moves $cell]} continue
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      $inst swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]]
      dict set moves $cell $master
      break
    }
  }
  if {![dict size $moves]} break
  set timing [eco_timing final$round $spef]
  set reverted 0
  dict for {cell master} $moves {
    dict for {end entry} [dict get $timing FF] {
      if {![dict exists $timing FF_hold $end]} continue
      if {[lsearch -exact [dict get $timing FF_hold $end] $cell] < 0} continue
      if {[lindex $entry 1] < [hold_target_of $entry]} {
        [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
        incr reverted
        puts "eco.tcl: final round $round, $cell back to $master for hold at $end"
        break
      }
    }
  }
  incr swaps [expr {[dict size $moves] - $reverted}]
  if {$reverted} {
    set timing [eco_timing final${round}_kept $spef]
  }
}
puts "eco.tcl: after the routing, $swaps twin swaps in all"
