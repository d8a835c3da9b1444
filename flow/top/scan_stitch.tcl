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

# Every scan output leaves through its AND gate with scan_en, behind any port buffers. The gate
# of one of the top's own chains reads a tie cell, which the RTL's constant left, and that of an
# engine chain reads the engine's clamp.
proc scan_gate {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set drivers [signal_pins $net 0]
    if {[llength $drivers] != 1} {
      return NULL
    }
    set inst [[lindex $drivers 0] getInst]
    if {[string match *u_scan_gate* [$inst getName]]} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc gate_driver {gate} {
  set drivers [signal_pins [[$gate findITerm A] getNet] 0]
  if {[llength $drivers] != 1} {
    return NULL
  }
  return [[lindex $drivers 0] getInst]
}

proc tied_gate {gate} {
  set driver [gate_driver $gate]
  expr {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]}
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
# Only the scan outputs whose gate the RTL ties low belong to the top. The engines' chains pass
# their clamps and are stitched inside the engines.
set chains {}
set engine_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set gate [scan_gate $block [$bterm getName]]
  if {$gate eq "NULL"} {
    error "scan_stitch.tcl: [$bterm getName] is not driven through a scan_en gate"
  }
  if {[tied_gate $gate]} {
    lappend chains $index
  } else {
    lappend engine_chains $index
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

  # The chain's last flop takes the gate's input from the tie, and the unloaded tie goes.
  set gate [scan_gate $block "scan_out\[$chain\]"]
  set tie [gate_driver $gate]
  set tied [[$gate findITerm A] getNet]
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $previous
  if {[llength [signal_pins $tied 1]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "scan_stitch.tcl: chain $chain has $length flops, from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
}

# engine chains
# An engine's scan output leaves through its clamp, which is dont_touch, so repair can't buffer
# the long wire from the station to the east edge. A buffer beside the clamp takes the wire over.
foreach index $engine_chains {
  set gate [scan_gate $block "scan_out\[$index\]"]
  set clamp [gate_driver $gate]
  if {$clamp eq "NULL" || ![string match *u_clamp_scan* [$clamp getName]]} {
    error "scan_stitch.tcl: the gate of scan_out\[$index\] reads no clamp"
  }
  set wire [[$gate findITerm A] getNet]
  if {[llength [signal_pins $wire 1]] != 1 || [llength [$wire getBTerms]]} {
    error "scan_stitch.tcl: the clamp of scan_out\[$index\] has loads beside its gate"
  }
  set clamp_output [lindex [signal_pins $wire 0] 0]
  set clamp_net [odb::dbNet_create $block "scan_clamp_${index}_net"]
  set clamp_buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] "scan_clamp_buffer_$index"]
  $clamp_output disconnect
  $clamp_output connect $clamp_net
  [$clamp_buffer findITerm A] connect $clamp_net
  [$clamp_buffer findITerm Y] connect $wire
  lassign [$clamp getLocation] x y
  $clamp_buffer setLocation $x $y
  $clamp_buffer setPlacementStatus PLACED
}
puts "scan_stitch.tcl: [llength $engine_chains] engine chains buffered after their clamps"

# gates and port buffers at the east edge
# Each gate stands next to its port, so that the long wire from the chain's end carries no
# functional toggle, and a buffer of its own drives the port. The port keeps its net, whose name
# is the port's, and the gate gets a new one.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
  set gate [scan_gate $block [$bterm getName]]
  set pin_y [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [$pin_y yMin]
  $gate setLocation [expr {[$core xMax] - [ord::microns_to_dbu 4.0]}] $pin_y
  $gate setPlacementStatus PLACED
  set port_net [$bterm getNet]
  set drivers [signal_pins $port_net 0]
  if {[[lindex $drivers 0] getInst] ne $gate} continue
  if {[llength [$port_net getITerms]] > 1} {
    error "scan_stitch.tcl: scan_out\[$index\] has loads beside its port"
  }
  set gate_net [odb::dbNet_create $block "scan_gate_${index}_net"]
  set port_buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] "scan_out_buffer_$index"]
  [$gate findITerm Y] disconnect
  [$gate findITerm Y] connect $gate_net
  [$port_buffer findITerm A] connect $gate_net
  [$port_buffer findITerm Y] connect $port_net
  $port_buffer setLocation [expr {[$core xMax] - [ord::microns_to_dbu 2.0]}] $pin_y
  $port_buffer setPlacementStatus PLACED
}

# The gates are still free of dont_touch here, for their new scan_en branch.
source [file join [file dirname [info script]] scan_gates.tcl]

foreach name $kept_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

# The nets into and out of the scan_out gates stay free, so that repair can buffer the long
# wires from the chains' ends and the clamps.
set free_nets {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  set gate [scan_gate $block [$bterm getName]]
  foreach pin {A Y} {
    lappend free_nets [[[$gate findITerm $pin] getNet] getName]
  }
}
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && $name ni $free_nets} {
    $net setDoNotTouch 1
  }
}
