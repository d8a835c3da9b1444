# The top's trees trimmed to the published clock arrival
# The port budgets count from the mean clock arrival at the top's registers, and the integration
# notes publish that arrival for each corner, so the neighbours clock to it. The balance adds
# delay in whole buffers (24 ps at SS) on estimates, which left the routed mean 5 ps early in
# trial top-r27 and up to 40 ps off with other placements. Here the mean is measured on the
# extracted layout, and the delay buffers ahead of the six register taps are changed: a tap whose
# chain makes the mean late loses its last buffer, and a buffer takes its RVT twin, which has the
# same footprint and needs no new wiring, to make it later. Each step is taken only while it brings
# the worse of the two corners closer to its aims at SS and FF. The RVT twin adds
# about 40% of its SS delay at FF, against two thirds for the tree, so the corners are weighed
# together. The nets of a removed buffer are listed in ::top_trim_nets for the reroute.
set block [ord::get_db_block]
# The trim reads its moves on the wires as they stand. Legalizing and routing the resized cells
# again left the mean later than the trim had read, by 0.9 ps at SS and FF in run top-b2 and by
# 1.3 ps in run top-b5, so the trim aims that much early (TOP_CLOCK_REROUTE_LATE).
set ::trim_target_slow [expr {$::env(TOP_CLOCK_SLOW) - $::env(TOP_CLOCK_REROUTE_LATE)}]
set ::trim_target_fast [expr {$::env(TOP_CLOCK_FAST) - $::env(TOP_CLOCK_REROUTE_LATE)}]
set target_slow $::trim_target_slow
set target_fast $::trim_target_fast
set tolerance $::env(TOP_CLOCK_TOLERANCE)
set ::top_trim_nets {}
set taps {clk_quarter_0 clk_quarter_1 clk_quarter_2 clk_quarter_3 clk_port_west clk_port_east}

proc trim_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# each register of clk, with the tap above it
set members [dict create]
set probes [dict create]
set sums {slow 0.0 fast 0.0}
set count 0
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} continue
  set slow [trim_arrival $pin slow]
  if {$slow eq ""} continue
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set tap ""
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    if {[$net getName] in $taps} {
      set tap [$net getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set next "NULL"
    foreach name {A CLK} {
      set input [[$driver getInst] findITerm $name]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  dict set sums slow [expr {[dict get $sums slow] + $slow}]
  dict set sums fast [expr {[dict get $sums fast] + [trim_arrival $pin fast]}]
  incr count
  if {$tap ne ""} {
    dict incr members $tap
    if {![dict exists $probes $tap]} {
      dict set probes $tap $pin
    }
  }
}
if {!$count} {
  error "clock_trim.tcl: no register of clk"
}
set slow [expr {[dict get $sums slow] / $count}]
set fast [expr {[dict get $sums fast] / $count}]
puts [format "clock_trim.tcl: %d registers, mean arrival %.1f ps at SS and %.1f ps at FF, against %.1f and %.1f ps;\
  under the taps %s" $count $slow $fast $target_slow $target_fast $members]

proc trim_error {slow fast} {
  expr {max(abs($slow - $::trim_target_slow), abs($fast - $::trim_target_fast))}
}

proc tap_chain {block tap} {
  lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match ${tap}_delay_* [$inst getName]]} continue
    $inst getName
  }]
}

# A late mean loses the last delay buffer of the quarter tap whose removal brings it closest. The
# port taps keep theirs, since a whole buffer moves the port registers by 24 ps (trial top-r30:
# the west port registers 30 ps before the mean).
while {[trim_error $slow $fast] > $tolerance && $slow > $target_slow} {
  set best ""
  set best_error [trim_error $slow $fast]
  foreach tap [dict keys $members] {
    if {![string match clk_quarter_* $tap]} continue
    set chain [tap_chain $block $tap]
    if {![llength $chain]} continue
    set name [lindex $chain end]
    set share [expr {[dict get $members $tap] / double($count)}]
    set delay [expr {[trim_arrival [get_pins $name/Y] slow] - [trim_arrival [get_pins $name/A] slow]}]
    set delay_fast [expr {[trim_arrival [get_pins $name/Y] fast] - [trim_arrival [get_pins $name/A] fast]}]
    set next_slow [expr {$slow - $delay * $share}]
    set next_fast [expr {$fast - $delay_fast * $share}]
    if {[trim_error $next_slow $next_fast] < $best_error} {
      set best [list $tap $name $delay $delay_fast $next_slow $next_fast]
      set best_error [trim_error $next_slow $next_fast]
    }
  }
  if {$best eq ""} break
  lassign $best tap name delay delay_fast slow fast
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set load [lindex [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] 0]
  set load_inst [$load getInst]
  set load_kept [$load_inst isDoNotTouch]
  $load_inst setDoNotTouch 0
  $buffer setDoNotTouch 0
  $load disconnect
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  set ::top_trim_nets [lsearch -all -inline -not -exact $::top_trim_nets $output]
  odb::dbNet_destroy $output
  $load connect $input
  $load_inst setDoNotTouch $load_kept
  set wire [$input getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend ::top_trim_nets $input
  puts [format "clock_trim.tcl: %s without %s (%.1f ps at SS, %.1f ps at FF), means about %.1f and %.1f ps" \
    $tap $name $delay $delay_fast $slow $fast]
}

# An early mean takes RVT twins in the taps' chains, each time the one that brings it closest.
set swaps_slow $slow
set swaps_fast $fast
set swaps {}
while {[trim_error $slow $fast] > $tolerance} {
  set best ""
  set best_error [trim_error $slow $fast]
  foreach tap [dict keys $members] {
    set probe [dict get $probes $tap]
    set share [expr {[dict get $members $tap] / double($count)}]
    foreach name [tap_chain $block $tap] {
      set buffer [$block findInst $name]
      set master [[$buffer getMaster] getName]
      if {![string match *_ASAP7_75t_L $master]} continue
      set before_slow [trim_arrival $probe slow]
      set before_fast [trim_arrival $probe fast]
      set kept [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      $buffer swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]
      set next_slow [expr {$slow + ([trim_arrival $probe slow] - $before_slow) * $share}]
      set next_fast [expr {$fast + ([trim_arrival $probe fast] - $before_fast) * $share}]
      $buffer swapMaster [[ord::get_db] findMaster $master]
      $buffer setDoNotTouch $kept
      if {[trim_error $next_slow $next_fast] < $best_error} {
        set best [list $tap $name $master $next_slow $next_fast]
        set best_error [trim_error $next_slow $next_fast]
      }
      # the first buffer of the chain stands for the rest
      break
    }
  }
  if {$best eq ""} break
  lassign $best tap name master slow fast
  set twin [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
  set buffer [$block findInst $name]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $buffer swapMaster [[ord::get_db] findMaster $twin]
  $buffer setDoNotTouch $kept
  lappend swaps [list $name $master]
  puts [format "clock_trim.tcl: %s to %s, means about %.1f and %.1f ps" $name $twin $slow $fast]
}

# Swaps that leave the mean outside the tolerance are taken back, and the joint steps below
# start from the chains as the balance left them, so that the port taps keep their delay.
if {[trim_error $slow $fast] > $tolerance && [llength $swaps]} {
  foreach swap $swaps {
    lassign $swap name master
    set buffer [$block findInst $name]
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $master]
    $buffer setDoNotTouch $kept
  }
  set slow $swaps_slow
  set fast $swaps_fast
  puts [format "clock_trim.tcl: %d swaps taken back, means about %.1f and %.1f ps" [llength $swaps] $slow $fast]
}

# Joint steps
# A swap moves SS about three times as far as FF, so where the swaps alone leave the two corners
# off in opposite senses (trial top-r31: +4.2 and -4.3 ps), the quarter taps' chain buffers and
# tap buffers are resized. The sizes differ in how their delay splits between the corners
# (runs/engine_recovery.rst: one BUFx4 taken to BUFx24 moved its tap by -0.3 ps at SS and +0.5 ps
# at FF), and a whole LVT buffer can be added to a chain or removed from it. Every step and every
# pair of steps is weighed on deltas measured at a register of the tap. The port taps take no
# joint step, since their registers set the port timing. Resized and added cells are legalized
# and routed with the routed repair's cells.
set ::top_trim_resized {}
set ::trim_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc trim_delay {name corner} {
  expr {[trim_arrival [get_pins $name/Y] $corner] - [trim_arrival [get_pins $name/A] $corner]}
}

proc trim_tap_cells {block tap} {
  set driver [[[$block findNet $tap] getFirstOutput] getInst]
  concat [tap_chain $block $tap] [list [$driver getName]]
}

proc trim_area {master} {
  set cell [[ord::get_db] findMaster $master]
  expr {[$cell getWidth] * [$cell getHeight] / 1e6}
}

# Each candidate: kind, tap, instance, master, SS and FF change of the mean, area change
proc trim_tap_candidates {block tap probe share} {
  set candidates {}
  set before_slow [trim_arrival $probe slow]
  set before_fast [trim_arrival $probe fast]
  foreach name [trim_tap_cells $block $tap] {
    set buffer [$block findInst $name]
    set master [[$buffer getMaster] getName]
    if {![regexp {^(BUF\w+)_ASAP7_75t_([LR])$} $master -> size flavour]} continue
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    foreach other $::trim_sizes {
      foreach other_flavour {L R} {
        set twin ${other}_ASAP7_75t_$other_flavour
        if {$twin eq $master} continue
        set cell [[ord::get_db] findMaster $twin]
        if {$cell eq "NULL"} continue
        $buffer swapMaster $cell
        lappend candidates [list resize $tap $name $twin \
          [expr {([trim_arrival $probe slow] - $before_slow) * $share}] \
          [expr {([trim_arrival $probe fast] - $before_fast) * $share}] \
          [expr {[trim_area $twin] - [trim_area $master]}]]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $master]
    $buffer setDoNotTouch $kept
  }
  set chain [tap_chain $block $tap]
  foreach name $chain {
    if {[string match *_ASAP7_75t_L [[[$block findInst $name] getMaster] getName]]} {
      lappend candidates [list add $tap "" BUFx4_ASAP7_75t_L [expr {[trim_delay $name slow] * $share}] \
        [expr {[trim_delay $name fast] * $share}] [trim_area BUFx4_ASAP7_75t_L]]
      break
    }
  }
  if {[llength $chain]} {
    set name [lindex $chain end]
    lappend candidates [list remove $tap $name "" [expr {-[trim_delay $name slow] * $share}] \
      [expr {-[trim_delay $name fast] * $share}] [expr {-[trim_area [[[$block findInst $name] getMaster] getName]]}]]
  }
  return $candidates
}

proc trim_apply {block step} {
  lassign $step kind tap name master
  switch $kind {
    resize {
      set buffer [$block findInst $name]
      set old [$buffer getMaster]
      set kept [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      $buffer swapMaster [[ord::get_db] findMaster $master]
      $buffer setDoNotTouch $kept
      if {[$old getWidth] != [[$buffer getMaster] getWidth]} {
        lappend ::top_trim_resized $name
      }
      return "$name to $master"
    }
    remove {
      set buffer [$block findInst $name]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      set load [lindex [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] 0]
      set load_inst [$load getInst]
      set load_kept [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $buffer setDoNotTouch 0
      $load disconnect
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      set ::top_trim_nets [lsearch -all -inline -not -exact $::top_trim_nets $output]
      odb::dbNet_destroy $output
      $load connect $input
      $load_inst setDoNotTouch $load_kept
      set wire [$input getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend ::top_trim_nets $input
      return "$tap without $name"
    }
    add {
      set driver [[[$block findNet $tap] getFirstOutput] getInst]
      set input [$driver findITerm A]
      set feed [$input getNet]
      set index [llength [tap_chain $block $tap]]
      set name ${tap}_delay_t_$index
      $driver setDoNotTouch 0
      $input disconnect
      lassign [$driver getLocation] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $buffer setLocation [expr {$x - ($index + 1) * [ord::microns_to_dbu 0.54]}] $y
      $buffer setOrient [$driver getOrient]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $input connect $net
      $buffer setDoNotTouch 1
      $driver setDoNotTouch 1
      return "$tap with $name"
    }
  }
}

# Each round gains a few tenths of a picosecond. Ten rounds left run top-b2 at +1.2 and -1.2 ps,
# still closing, and the final layout read +2.1 ps at SS; thirty rounds bound the loop.
set tap_candidates {}
for {set round 1} {$round <= 30 && [trim_error $slow $fast] > $tolerance} {incr round} {
  foreach tap [dict keys $members] {
    if {![string match clk_quarter_* $tap] || [dict exists $tap_candidates $tap]} continue
    dict set tap_candidates $tap [trim_tap_candidates $block $tap [dict get $probes $tap] \
      [expr {[dict get $members $tap] / double($count)}]]
  }
  # A whole buffer moves a quarter's registers by about 24 ps at SS. Within 2 ps of the targets
  # only resizes are taken: in run top-b4 a removal in one quarter paired with an addition in
  # another left the mean where it was, spread the registers from 36 to 68 ps at SS, and the
  # rerouted chains came out 2 ps later than the trim had read.
  set candidates [concat {*}[dict values $tap_candidates]]
  if {[trim_error $slow $fast] <= 2.0} {
    set candidates [lsearch -all -inline -index 0 -exact $candidates resize]
  }
  set best ""
  set best_error [trim_error $slow $fast]
  set best_area 0.0
  set total [llength $candidates]
  for {set first 0} {$first < $total} {incr first} {
    set one [lindex $candidates $first]
    for {set second $first} {$second < $total} {incr second} {
      set two [lindex $candidates $second]
      if {$second == $first} {
        set steps [list $one]
      } else {
        # one change to a cell at a time, and one add or remove to a tap
        if {[lindex $one 2] ne "" && [lindex $one 2] eq [lindex $two 2]} continue
        if {[lindex $one 0] ne "resize" && [lindex $two 0] ne "resize" && [lindex $one 1] eq [lindex $two 1]} continue
        set steps [list $one $two]
      }
      set next_slow $slow
      set next_fast $fast
      set area 0.0
      foreach step $steps {
        set next_slow [expr {$next_slow + [lindex $step 4]}]
        set next_fast [expr {$next_fast + [lindex $step 5]}]
        set area [expr {$area + [lindex $step 6]}]
      }
      set error [trim_error $next_slow $next_fast]
      # less than 0.05 ps better counts as equal, and the smaller area wins
      if {$error < $best_error - 0.05 || ($error < $best_error + 0.05 && $best ne "" && $area < $best_area)} {
        set best $steps
        set best_error $error
        set best_area $area
        set best_means [list $next_slow $next_fast]
      }
    }
  }
  if {$best eq ""} break
  foreach step $best {
    set done [trim_apply $block $step]
    puts [format "clock_trim.tcl: %s (%+.2f ps at SS, %+.2f ps at FF on the mean, %+.3f um2)" \
      $done [lindex $step 4] [lindex $step 5] [lindex $step 6]]
    dict unset tap_candidates [lindex $step 1]
  }
  lassign $best_means slow fast
  puts [format "clock_trim.tcl: means about %.1f and %.1f ps" $slow $fast]
}

puts [format "clock_trim.tcl: mean arrival now about %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f)" \
  $slow [expr {$slow - $target_slow}] $fast [expr {$fast - $target_fast}]]
