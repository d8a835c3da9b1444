# The top's trees trimmed to the published clock arrival
# The port budgets count from the mean clock arrival at the top's registers, and the integration
# notes publish that arrival for each corner, so the neighbours clock to it. The balance adds
# delay in whole buffers (24 ps at SS) on estimates, which left the routed mean 5 ps early in
# trial top-r27 and up to 40 ps off with other placements. Here the mean is measured on the
# extracted layout, and the delay buffers ahead of the six register taps are changed: a tap whose
# chain makes the mean late loses its last buffer, and a buffer takes its RVT twin, which has the
# same footprint and needs no new wiring, to make it later. Each step is taken only while it brings
# the worse of the two corners closer to TOP_CLOCK_SLOW and TOP_CLOCK_FAST. The RVT twin adds
# about 40% of its SS delay at FF, against two thirds for the tree, so the corners are weighed
# together. The nets of a removed buffer are listed in ::top_trim_nets for the reroute.
set block [ord::get_db_block]
set target_slow $::env(TOP_CLOCK_SLOW)
set target_fast $::env(TOP_CLOCK_FAST)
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
  expr {max(abs($slow - $::env(TOP_CLOCK_SLOW)), abs($fast - $::env(TOP_CLOCK_FAST)))}
}

proc tap_chain {block tap} {
  lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match ${tap}_delay_* [$inst getName]]} continue
    $inst getName
  }]
}

# A late mean loses the last delay buffer of the tap whose removal brings it closest.
while {[trim_error $slow $fast] > $tolerance && $slow > $target_slow} {
  set best ""
  set best_error [trim_error $slow $fast]
  foreach tap [dict keys $members] {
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
  puts [format "clock_trim.tcl: %s to %s, means about %.1f and %.1f ps" $name $twin $slow $fast]
}
puts [format "clock_trim.tcl: mean arrival now about %.1f ps at SS (%+.1f) and %.1f ps at FF (%+.1f)" \
  $slow [expr {$slow - $target_slow}] $fast [expr {$fast - $target_fast}]]
