# The top's own scan chains, stitched by location after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set port_buffer_master BUFx2_ASAP7_75t_R

proc signal_pins {net inputs} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {$inputs ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Port buffers stand between scan_in and its first load: follow them.
proc chain_start {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads [signal_pins $net 1]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Walk back from scan_out through port buffers. The top's own scan outputs end on the tie cell
# that the RTL's constant left, the engines' on their clamps.
proc tied_end {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set drivers [signal_pins $net 0]
    if {[llength $drivers] != 1} {
      return {}
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return [list $net $inst]
    }
    if {![string match BUF* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set drivers [signal_pins $net 0]
    if {[llength $drivers] != 1} break
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_stitch.tcl: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clamp cells and nets, released for new connections and kept again afterwards
set kept_insts [lmap inst [$block getInsts] {if {[$inst isDoNotTouch]} {$inst getName} else continue}]
set kept_nets [lmap net [$block getNets] {if {[$net isDoNotTouch]} {$net getName} else continue}]
foreach name $kept_insts {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 0
}

# the top's chains
# Only the scan outputs that the RTL ties low belong to the top. The engines' chains pass
# their clamps and are stitched inside the engines.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  if {[llength [tied_end $block [$bterm getName]]]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] < 2} {
  error "scan_stitch.tcl: [llength $chains] tied scan outputs, expected the top's own chains"
}

# flops by clock
# The APB flops run on pclk, whose tree is far shorter than clk's, so they get the last chain
# to themselves and no chain crosses between the two trees.
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq "clk"} {
    lappend core_flops [list $inst $x $y]
  } elseif {$port eq "pclk"} {
    lappend apb_flops [list $inst $x $y]
  } else {
    error "scan_stitch.tcl: [$inst getName] is clocked from $port"
  }
}

# The core flops are split by y into equal bands, one for each remaining chain, so that every
# chain runs from the west edge to the east edge. Each band and the APB group are walked in
# columns of 8 um, up one column and down the next.
set column_width [ord::microns_to_dbu 8.0]

proc walk {flops column_width} {
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $inst $column $rank]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {lindex $entry 0}]
}

set groups {}
set core_chains [expr {[llength $chains] - 1}]
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
for {set band 0} {$band < $core_chains} {incr band} {
  set first [expr {$band * $count / $core_chains}]
  set last [expr {($band + 1) * $count / $core_chains - 1}]
  lappend groups [walk [lrange $core_flops $first $last] $column_width]
}
lappend groups [walk $apb_flops $column_width]

# No chain may end on a synchronizer's first stage, because its output would then reach the
# scan output in every mode. Such a flop trades places with the one before it.
proc first_stage {inst} {
  return [string match {*sync*.meta*} [$inst getName]]
}

foreach chain $chains ordered $groups {
  set length [llength $ordered]
  for {set index [expr {$length - 1}]} {$index > 0 && [first_stage [lindex $ordered $index]]} {incr index -1} {
    set ordered [lreplace $ordered $index-1 $index [lindex $ordered $index] [lindex $ordered $index-1]]
  }
  if {[first_stage [lindex $ordered end]]} {
    error "scan_stitch.tcl: chain $chain can only end on a synchronizer's first stage"
  }

  set previous [chain_start $block "scan_in\[$chain\]"]
  foreach inst $ordered {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  lassign [tied_end $block "scan_out\[$chain\]"] tied tie
  if {[llength [$tied getBTerms]] != 1} {
    error "scan_stitch.tcl: the tie of scan_out\[$chain\] drives [llength [$tied getBTerms]] ports"
  }
  foreach iterm [signal_pins $tied 1] {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm [$tied getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  odb::dbInst_destroy $tie
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }

  # Each scan_out gets a buffer of its own next to the port, so that a chain never ends on a
  # flop that drives the port and its own logic at once.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [[lindex [signal_pins $port_net 0] 0] getInst]
  if {[llength [$port_net getITerms]] > 1 || ![string match BUF* [[$driver getMaster] getName]]} {
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] "scan_out_buffer_$chain"]
    set output [odb::dbNet_create $block "scan_out_buffer_${chain}_net"]
    $port disconnect
    $port connect $output
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $output
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {[$core xMax] - [ord::microns_to_dbu 2.0]}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "scan_stitch.tcl: chain $chain has $length flops, from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

# engine chains
# An engine's scan output leaves through its clamp, which is dont_touch, so repair can't buffer
# the long wire from the station to the east edge. A buffer beside the clamp takes the wire over,
# and a buffer beside the port drives the port.
set engine_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  if {$index in $chains} continue
  set net [$bterm getNet]
  set drivers [signal_pins $net 0]
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 1} {
    error "scan_stitch.tcl: scan_out\[$index\] has [llength $drivers] drivers"
  }
  set clamp [[lindex $drivers 0] getInst]
  if {![string match *u_clamp_scan* [$clamp getName]]} {
    error "scan_stitch.tcl: scan_out\[$index\] is driven by [$clamp getName], not by a clamp"
  }
  if {[llength [$net getITerms]] != 1} {
    error "scan_stitch.tcl: scan_out\[$index\] has loads beside its port"
  }

  # The port keeps its net, whose name is the port's, and the clamp gets a new one, so that no
  # inner net takes a port's name.
  set master [$db findMaster $port_buffer_master]
  set clamp_output [lindex $drivers 0]
  set clamp_net [odb::dbNet_create $block "scan_clamp_${index}_net"]
  set clamp_buffer [odb::dbInst_create $block $master "scan_clamp_buffer_$index"]
  set wire [odb::dbNet_create $block "scan_clamp_buffer_${index}_net"]
  set port_buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  $clamp_output disconnect
  $clamp_output connect $clamp_net
  [$clamp_buffer findITerm A] connect $clamp_net
  [$clamp_buffer findITerm Y] connect $wire
  [$port_buffer findITerm A] connect $wire
  [$port_buffer findITerm Y] connect $net
  lassign [$clamp getLocation] x y
  $clamp_buffer setLocation $x $y
  $clamp_buffer setPlacementStatus PLACED
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $port_buffer setLocation [expr {[$core xMax] - [ord::microns_to_dbu 2.0]}] [$pin_box yMin]
  $port_buffer setPlacementStatus PLACED
  incr engine_chains
}
puts "scan_stitch.tcl: $engine_chains engine chains buffered after their clamps"

foreach name $kept_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
