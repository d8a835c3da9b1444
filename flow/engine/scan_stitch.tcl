# Scan chains stitched by location after global placement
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

# Walk back from scan_out through port buffers to the tie cell that the RTL's constant left.
proc chain_end {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set drivers [signal_pins $net 0]
    if {[llength $drivers] != 1} {
      error "scan_stitch.tcl: $port has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return [list $net $inst]
    }
    if {![string match BUF* $master]} {
      error "scan_stitch.tcl: $port is driven by $master, not by a constant"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# chains
# The flops are split by x into one group for each scan_in port, with equal counts, so that the
# chains are equally long. Each group is walked in columns of 8 um, up one column and down the
# next.
set column_width [ord::microns_to_dbu 8.0]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]

set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]

  set ordered {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend ordered [list $inst $column $rank]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

  set previous [chain_start $block "scan_in\[$chain\]"]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  lassign [chain_end $block "scan_out\[$chain\]"] tied tie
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

  # Port buffers skip the tied scan outputs, so a chain could end on a flop that drives the
  # port and its own logic at once. Each scan_out gets a buffer of its own next to the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [[lindex [signal_pins $port_net 0] 0] getInst]
  set driver_master [[$driver getMaster] getName]
  if {[llength [$port_net getITerms]] > 1 || ![string match BUF* $driver_master]} {
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] "scan_out_buffer_$chain"]
    set output [odb::dbNet_create $block "scan_out_buffer_${chain}_net"]
    $port disconnect
    $port connect $output
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $output
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [lindex [[$block getCoreArea] ll] 1]
    $buffer setPlacementStatus PLACED
  }
  puts "scan_stitch.tcl: chain $chain has [llength $ordered] flops"
}
