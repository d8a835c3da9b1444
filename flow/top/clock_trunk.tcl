# Core clock trunk and the top levels of its tree
# The trunk runs unloaded from the west pin to the middle of the spine, so every sink sees the
# same trunk delay. From there a symmetric tree of equal wires feeds one tap in each quarter of
# the spine and one tap for the engine pins of each half, and the flow builds a tree below each
# tap.
source $::env(TOP_FLOORPLAN_DATA)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The buffers stand in the strip along the spine's top, which belongs to no region, at most
# 120 um apart, so that each stage drives about 20 fF of wire and its slew stays near 35 ps at
# the slow corner.
set ::top_clock(master) [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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

# The trunk's wires are twice as wide as the layer's own, which halves their resistance, and
# four times as far apart. At twice the spacing the east half coupled to 9 to 15 fF of the
# egress buses on each stage, against 3 to 5 fF in the west, and ran 10 ps a stage slower
# (run top-r9).
create_ndr -name clock_trunk -width *2 -spacing *4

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
set pitch 120.0
set core_x0 [expr {[$core xMin] / double($dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set quarter [expr {($middle - $core_x0) / 2.0}]
set places {}
for {set x [expr {$middle - $pitch}]} {$x > $core_x0 + $pitch / 2} {set x [expr {$x - $pitch}]} {
  set places [linsert $places 0 $x]
}
set places [linsert $places 0 [expr {$core_x0 + 1.0}]]
set net $port_net
set index 0
foreach x $places {
  set net [clock_buffer $x $net clk_trunk_$index]
  incr index
}
set root [clock_buffer $middle $net clk_root]

# halves
# Each half gets the same chain from the root: repeaters one and two pitches out, then the
# half's buffer at the middle of its half.
set halves {}
set engine_taps {}
foreach side {west east} sign {-1 1} {
  set net [clock_buffer [expr {$middle + $sign * $pitch}] $root clk_${side}_0]
  set net [clock_buffer [expr {$middle + $sign * 2 * $pitch}] $net clk_${side}_1]
  set centre [expr {$middle + $sign * $quarter}]
  set half [clock_buffer $centre $net clk_${side}_half]
  lappend halves $centre $half
  dict set engine_taps $side [clock_buffer [expr {$centre + 1.0}] $half clk_engines_$side]
}

# quarter taps
# Each half's buffer drives a repeater a quarter of its half either way, and each repeater
# drives the tap buffer at the middle of its quarter.
set taps {}
set number 0
foreach {centre net} $halves {
  foreach sign {-1 1} {
    set feed [clock_buffer [expr {$centre + $sign * $quarter / 4}] $net clk_quarter_${number}_feed]
    lappend taps [clock_buffer [expr {$centre + $sign * $quarter / 2}] $feed clk_quarter_$number]
    incr number
  }
}

# Each register joins the tap of its quarter. The three engine pins of each half get a tap of
# their own beside the half's buffer, because their own insertion delay would otherwise hold
# back every register of a quarter's tree, and a tree of their own from the root would span the
# whole spine. clock_balance.tcl evens out the six trees once they are built.
set counts {0 0 0 0}
set engine_pins 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $middle ? "west" : "east"}]
    $iterm connect [dict get $engine_taps $side]
    incr engine_pins
    continue
  }
  set x [expr {[lindex [[$iterm getInst] getLocation] 0] / double($dbu)}]
  set number [expr {min(3, max(0, int(($x - $core_x0) / $quarter)))}]
  $iterm connect [lindex $taps $number]
  lset counts $number [expr {[lindex $counts $number] + 1}]
}
global_connect
puts "clock_trunk.tcl: [llength $places] trunk buffers to the root at [format %.1f $middle] um,\
  quarter taps at [join [lmap tap $taps { format %.1f [expr {[lindex [[[$tap getFirstOutput] getInst] getLocation] 0] / double($dbu)}] }] {, }] um\
  with [join $counts {, }] registers, $engine_pins engine pins on [join [lmap net [dict values $engine_taps] {$net getName}] { and }]"
