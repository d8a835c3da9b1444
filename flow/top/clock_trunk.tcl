# Core clock trunk and the top levels of its tree
# The trunk runs unloaded from the west pin to the middle of the spine, so every sink sees the
# same trunk delay. From there a symmetric tree of equal wires feeds one tap in each quarter of
# the spine and one tap for the six engine pins, and the flow builds a tree below each tap.
source $::env(TOP_FLOORPLAN_DATA)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The buffers stand in the strip along the spine's top, which belongs to no region, at most
# 120 um apart, so that each stage drives about 20 fF of wire and its slew stays near 35 ps at
# the slow corner.
set ::top_clock(master) [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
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

# The flow sources this file inside a procedure, so the buffer procedure keeps its settings in
# a global array.
proc clock_buffer {name x input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row $::top_clock(row)
  set site_width [[$row getSite] getWidth]
  set buffer [odb::dbInst_create $block $::top_clock(master) $name]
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
  set net [clock_buffer clk_trunk_$index $x $net clk_trunk_$index]
  incr index
}
set root [clock_buffer clk_root_buffer $middle $net clk_root]

# halves
# Each half gets the same chain from the root: repeaters one and two pitches out, then the
# half's buffer at the middle of its half.
set halves {}
foreach side {west east} sign {-1 1} {
  set net [clock_buffer clk_${side}_0 [expr {$middle + $sign * $pitch}] $root clk_${side}_0]
  set net [clock_buffer clk_${side}_1 [expr {$middle + $sign * 2 * $pitch}] $net clk_${side}_1]
  set centre [expr {$middle + $sign * $quarter}]
  lappend halves $centre [clock_buffer clk_${side}_half $centre $net clk_${side}_half]
}

# quarter taps
# Each half's buffer drives a repeater a quarter of its half either way, and each repeater
# drives the tap buffer at the middle of its quarter.
set taps {}
set number 0
foreach {centre net} $halves {
  foreach sign {-1 1} {
    set feed [clock_buffer clk_quarter_${number}_feed [expr {$centre + $sign * $quarter / 4}] $net clk_quarter_${number}_feed]
    lappend taps [clock_buffer clk_quarter_${number}_tap [expr {$centre + $sign * $quarter / 2}] $feed clk_quarter_$number]
    incr number
  }
}

# Each register joins the tap of its quarter. The engine pins get a net of their own from the
# root, because their own insertion delay would otherwise hold back every register of their
# quarter's tree. clock_balance.tcl evens out the five trees once they are built.
set engines [clock_buffer clk_engine_tap [expr {$middle + 1.0}] $root clk_engines]
set counts {0 0 0 0}
set engine_pins 0
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm connect $engines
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
  with [join $counts {, }] registers, $engine_pins engine pins on [$engines getName]"
