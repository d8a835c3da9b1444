# Core clock trunk and the top levels of its tree
# The trunk runs unloaded from the west pin to the middle of the spine, so every sink sees the
# same trunk delay. From the root, a chain in each half feeds the two quarter taps of that half,
# and a second chain in each half passes the three engine clock pins of that half, with a tap
# buffer beside each pin. The flow builds a tree below each quarter tap, and clock_balance.tcl
# evens out the quarters and the engines once the trees are built.
source $::env(TOP_FLOORPLAN_DATA)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The buffers stand in the strip along the spine's top, which belongs to no region.
set ::top_clock(master) [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set stage $::env(TOP_TRUNK_STAGE_UM)
set strip_y [expr {[lindex $top_spine 3] - 3.0}]
set strip_row {}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMin] <= $strip_y * $dbu && [$bounds yMax] > $strip_y * $dbu
      && [$bounds xMin] <= [$core xMin] + $dbu && [$bounds xMax] >= [$core xMax] - $dbu} {
    set strip_row $row
  }
}
if {$strip_row eq ""} {
  error "clock_trunk.tcl: no full row in the spine's strip at y = $strip_y um"
}
set ::top_clock(row) $strip_row

# The platform estimates clock wires at 51 ohm/um, more than twice M5's. The upper levels
# route on M6 and M7 and the leaves on M2 to M5, so the tree is estimated with M5.
set_wire_rc -clock -layer M5

# The upper levels route with extra spacing, which cuts their coupling to the stream buses.
# Stage length, buffer and rule come from the measured delay per micrometre of each option
# (runs/clock_trunk.rst).
create_ndr -name clock_trunk -width $::env(TOP_TRUNK_WIDTH) -spacing $::env(TOP_TRUNK_SPACING)

# The flow sources this file inside a procedure, so the buffer procedure keeps its settings in
# a global array.
proc clock_buffer {x input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row $::top_clock(row)
  set site_width [[$row getSite] getWidth]
  set buffer [odb::dbInst_create $block $::top_clock(master) ${output}_buffer]
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr {round($x * $dbu / $site_width) * $site_width}] [[$row getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
    $net setSigType CLOCK
  }
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net $output
  return $net
}

# Repeaters from one point to another, evenly spaced and none further apart than a stage. The
# last one stands at the end and drives the net named last.
proc clock_chain {from to input name last stage} {
  set count [expr {max(1, int(ceil(abs($to - $from) / $stage - 1e-6)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from + ($to - $from) * $index / double($count)}]
    set net [clock_buffer $x $net [expr {$index == $count ? $last : "${name}_$index"}]]
  }
  return $net
}

# The clamp flops are dont_touch, which forbids new clock wiring, so they are released until the
# tree is built and the repair hook marks them again.
set port_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$port_net getITerms] { set iterm }]
set ::top_released {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::top_released [$inst getName]
  }
  $iterm disconnect
}

# trunk
set core_x0 [expr {[$core xMin] / double($dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set quarter [expr {($middle - $core_x0) / 2.0}]
set entry [clock_buffer [expr {$core_x0 + 1.0}] $port_net clk_trunk_0]
set root [clock_chain [expr {$core_x0 + 1.0}] $middle $entry clk_trunk clk_root $stage]

# quarter taps
# Each half's chain ends at the middle of its half, and each quarter tap stands at the middle of
# its quarter, so every tap is three quarters of a half from the root.
set taps {}
foreach side {west east} sign {-1 1} {
  set centre [expr {$middle + $sign * $quarter}]
  set half [clock_chain $middle $centre $root clk_${side} clk_${side}_half $stage]
  foreach offset {-1 1} {
    set number [expr {$side eq "west" ? ($offset < 0 ? 0 : 1) : ($offset < 0 ? 2 : 3)}]
    set x [expr {$centre + $offset * $quarter / 2}]
    dict set taps $number [clock_chain $centre $x $half clk_quarter_${number} clk_quarter_$number $stage]
  }
}

# port register taps
# Every stream port register stands in the west or the east region, at the ends of the spine. Each
# region's registers get a tap of their own beside the region, fed from their half's buffer, so
# that their small tree keeps the port registers close together and the balance sets their
# latency with the rest.
set port_taps {}
foreach {side centre} [list west [expr {$middle - $quarter}] east [expr {$middle + $quarter}]] {
  set box [lindex [lsearch -inline -index 0 $top_regions $side] 1 0]
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set half [$block findNet clk_${side}_half]
  dict set port_taps $side [list $x0 $x1 [clock_chain $centre $x $half clk_port_$side clk_port_$side $stage]]
}

# engine taps
# The engine pins lie on the spine's top edge. A chain in each half runs from the root out to the
# far engine, whose pin its last buffer drives. A tap buffer beside each nearer engine pin takes
# its input from the chain's wire there, so each engine pin has a net of its own for the balance
# to delay, and the far engines, which come last, get no extra stage.
set engine_pins {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  lappend engine_pins [list $x $iterm [regsub {^u_engine} [$inst getName] {}]]
}
set engine_taps 0
foreach sign {-1 1} {
  set pins [lsort -real -index 0 [lmap pin $engine_pins { if {($sign < 0) != ([lindex $pin 0] < $middle)} continue; set pin }]]
  if {$sign > 0} {
    set pins [lreverse $pins]
  }
  lassign [lindex $pins 0] far_x far_iterm far_number
  set count [expr {max(1, int(ceil(abs($far_x - $middle) / $stage - 1e-6)))}]
  set net $root
  set from $middle
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$middle + ($far_x - $middle) * $index / double($count)}]
    set name [expr {$index == $count ? "clk_engine_$far_number" : "clk_engine_${far_number}_feed_$index"}]
    set driven [clock_buffer $x $net $name]
    foreach pin [lrange $pins 1 end] {
      lassign $pin pin_x iterm number
      if {($pin_x - $from) * ($pin_x - $x) <= 0} {
        $iterm connect [clock_buffer [expr {$pin_x + 1.0}] $net clk_engine_$number]
        incr engine_taps
      }
    }
    set net $driven
    set from $x
  }
  $far_iterm connect $net
  incr engine_taps
}

# registers
# Each register joins the tap of its end region, or else the tap of its quarter.
set counts {0 0 0 0}
set port_counts {west 0 east 0}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set port_side ""
  dict for {side tap} $port_taps {
    lassign $tap x0 x1 net
    if {$x >= $x0 && $x < $x1} {
      set port_side $side
      $iterm connect $net
      dict incr port_counts $side
    }
  }
  if {$port_side ne ""} continue
  set number [expr {min(3, max(0, int(($x - $core_x0) / $quarter)))}]
  $iterm connect [dict get $taps $number]
  lset counts $number [expr {[lindex $counts $number] + 1}]
}
global_connect

set trunk_buffers [llength [lmap inst [$block getInsts] { if {![string match clk_trunk* [$inst getName]]} continue; set inst }]]
puts "clock_trunk.tcl: [$::top_clock(master) getName], stages of at most $stage um,\
  $trunk_buffers trunk buffers to the root at [format %.1f $middle] um,\
  quarter taps with [join $counts {, }] registers, port taps with [dict get $port_counts west] and\
  [dict get $port_counts east] registers, $engine_taps engine taps"
