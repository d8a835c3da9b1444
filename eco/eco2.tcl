# ECO 2: the scan_out gates beside their port buffers, scan_en to them on a branch of its own
#
# Each gate with repeaters between it and its port buffer moves beside the buffer. The chain net
# then feeds the first of those repeaters and the last one feeds the gate, which is the same
# function as long as the string has an even number of inverters (checked). The old scan_en
# tree's cells that served only the gates are removed.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT)
file mkdir $out
set dbu [$block getDbUnitsPerMicron]
set fill_masters $::env(FILL_CELLS)
set repeater_master [$db findMaster $::env(ECO_REPEATER)]
set driver_master [$db findMaster $::env(ECO_DRIVER)]
set pitch [expr {round($::env(ECO_PITCH_UM) * $dbu)}]
set max_move [expr {round($::env(ECO_MAX_MOVE_UM) * $dbu)}]
if {$repeater_master eq "NULL" || $driver_master eq "NULL"} {
  error "eco2.tcl: no master $::env(ECO_REPEATER) or $::env(ECO_DRIVER)"
}
set log [open $out/eco2_changes.txt w]
proc note {text} {
  puts "eco2.tcl: $text"
  puts $::log $text
}
proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}
proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}
proc driver_of {net} {
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $drivers] != 1} {
    error "eco2.tcl: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# gates and their strings to the ports
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_gate\.g_bit\\?\[(\d+)\\?\]\.u_and$} [$inst getName] -> index]} {
    dict set gates $index $inst
  }
}
set ports [lmap bterm [$block getBTerms] { if {![string match {scan_out\[*\]} [$bterm getName]]} continue; set bterm }]
if {[dict size $gates] != [llength $ports] || [dict size $gates] == 0} {
  error "eco2.tcl: [dict size $gates] scan_out gates for [llength $ports] scan_out ports"
}
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "eco2.tcl: no port scan_en"
}
set scan_en_net [$scan_en getNet]

set strings {}
foreach index [lsort -integer [dict keys $gates]] {
  set gate [dict get $gates $index]
  set net [[$gate findITerm Y] getNet]
  set repeaters {}
  set inverters 0
  while 1 {
    set next [loads $net]
    if {[llength $next] != 1} {
      error "eco2.tcl: [$gate getName]: net [$net getName] has [llength $next] loads"
    }
    set inst [[lindex $next 0] getInst]
    if {![is_repeater $inst]} {
      error "eco2.tcl: [$gate getName] reaches [$inst getName] ([[$inst getMaster] getName]), no repeater"
    }
    set out_net [[$inst findITerm Y] getNet]
    set bterms [$out_net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      if {$port ne "scan_out\[$index\]" || [llength [loads $out_net]]} {
        error "eco2.tcl: [$gate getName] reaches port $port through [$inst getName]"
      }
      set buffer $inst
      break
    }
    lappend repeaters $inst
    incr inverters [is_inverter $inst]
    set net $out_net
  }
  if {[is_inverter $buffer] || $inverters % 2} {
    error "eco2.tcl: [$gate getName]: the string to scan_out\[$index\] inverts"
  }
  dict set strings $index [list $gate $repeaters $buffer]
}

# scan_en tree: buffers and inverters reached from the port, with their polarity
set tree {}
set queue [list [list $scan_en_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} continue
    set flip [expr {$inverted ^ [is_inverter $inst]}]
    dict set tree [$inst getName] [list $inst $flip]
    lappend queue [list [[$inst findITerm Y] getNet] $flip]
  }
}
dict for {index item} $strings {
  set gate [lindex $item 0]
  set net [[$gate findITerm B] getNet]
  if {$net eq $scan_en_net} continue
  set source [[driver_of $net] getInst]
  if {![dict exists $tree [$source getName]] || [lindex [dict get $tree [$source getName]] 1]} {
    error "eco2.tcl: [$gate getName] takes net [$net getName] on B, not scan_en"
  }
}

# cells of the tree that serve only the gates
set dead {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name item} $tree {
    if {[dict exists $dead $name]} continue
    set only_gates 1
    foreach iterm [loads [[[lindex $item 0] findITerm Y] getNet]] {
      set load [$iterm getInst]
      set gate_pin [expr {[regexp {^u_scan_gate\.} [$load getName]] && [[$iterm getMTerm] getName] eq "B"}]
      if {!$gate_pin && ![dict exists $dead [$load getName]]} {
        set only_gates 0
        break
      }
    }
    if {$only_gates} {
      dict set dead $name [lindex $item 0]
      set changed 1
    }
  }
}

# the branch: from the rows nearest the scan_en pin to the gates' places beside their port
# buffers, one repeater a pitch and a driver for the gates at its end
set rows_x0 1e12
set rows_y0 1e12
set rows_x1 -1e12
set rows_y1 -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
set rows_x0 [expr {int($rows_x0)}]
set rows_y0 [expr {int($rows_y0)}]
set rows_x1 [expr {int($rows_x1)}]
set rows_y1 [expr {int($rows_y1)}]
set pin_box [[lindex [$scan_en getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set start_x [expr {max($rows_x0, min($rows_x1, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
set start_y [expr {max($rows_y0, min($rows_y1 - $row_height, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]

set targets {}
set x_sum 0
set y_sum 0
set moved 0
dict for {index item} $strings {
  lassign $item gate repeaters buffer
  lassign [$buffer getLocation] x y
  if {[llength $repeaters]} {
    set target [list [expr {$x - [[$gate getMaster] getWidth]}] $y]
    incr moved
  } else {
    set target [$gate getLocation]
  }
  dict set targets $index $target
  incr x_sum [lindex $target 0]
  incr y_sum [lindex $target 1]
}
set end_x [expr {$x_sum / [dict size $targets]}]
set end_y [expr {$y_sum / [dict size $targets]}]
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set stages [expr {max(1, int(ceil(double($length) / $pitch)))}]
note "branch from [um $start_x],[um $start_y] to [um $end_x],[um $end_y], [um $length] um: $stages repeaters and one driver"

# fill and decap cells where the new and moved cells go
set windows {}
set x_min [[$block getCoreArea] xMax]
set y_min [[$block getCoreArea] yMax]
dict for {index target} $targets {
  set x_min [expr {min($x_min, [lindex $target 0])}]
  set y_min [expr {min($y_min, [lindex $target 1])}]
}
set window [expr {round($::env(ECO_WINDOW_UM) * $dbu)}]
lappend windows [list [expr {$x_min - $window}] [expr {$y_min - 3 * $row_height}] $rows_x1 $rows_y1]
set points {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set x [expr {$start_x + ($end_x - $start_x) * $stage / $stages}]
  set y [expr {$start_y + ($end_y - $start_y) * $stage / $stages}]
  lappend points [list $x $y]
  lappend windows [list [expr {$x - $window}] [expr {$y - 2 * $row_height}] [expr {$x + $window}] [expr {$y + 3 * $row_height}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  set box [$inst getBBox]
  foreach w $windows {
    lassign $w x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    odb::dbInst_destroy $inst
    incr fill_removed
    break
  }
}
note "$fill_removed fill and decap cells taken out where cells go"

source $::env(TOP_SETTINGS_DIR)/global_route_layers.tcl
global_route -start_incremental

# The flow marks the gates and the port buffers dont_touch, so that repair leaves them as the RTL
# and the scan stitch made them. The cells edited here are freed for the edit and marked again.
set held {}
proc free {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set ::held [$inst getName] $inst
  }
}
proc free_net {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::held_nets [$net getName] $net
  }
}
set held_nets {}
dict for {index item} $strings {
  lassign $item gate repeaters buffer
  foreach inst [concat [list $gate $buffer] [lrange $repeaters 0 0]] {
    free $inst
    foreach iterm [$inst getITerms] {
      free_net [$iterm getNet]
    }
  }
}
dict for {name inst} $dead {
  free $inst
  foreach iterm [$inst getITerms] {
    free_net [$iterm getNet]
  }
}
free_net $scan_en_net
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# every gate leaves the old tree
dict for {index item} $strings {
  set gate [lindex $item 0]
  set pin [$gate findITerm B]
  set net [$pin getNet]
  $pin disconnect
  if {$net ne "NULL"} {
    touch $net
  }
}

# the cells that served only the gates go, with their nets
set removed 0
set nets_removed 0
dict for {name inst} $dead {
  set net [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  puts $log "removed $name [[$inst getMaster] getName] [um $x] [um $y]"
  odb::dbInst_destroy $inst
  incr removed
  # the net that fed the cell loses a load, unless its own driver goes too
  if {$input ne "NULL"} {
    set drivers [lmap iterm [$input getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength [$input getBTerms]] || ([llength $drivers] && ![dict exists $dead [[[lindex $drivers 0] getInst] getName]])} {
      touch $input
    }
  }
  foreach net [list $net $input] {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      puts $log "removed net [$net getName]"
      incr nets_removed
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}
foreach name [dict keys $touched] {
  if {[dict get $touched $name] ne "NULL" && [llength [loads [dict get $touched $name]]] == 0 && [llength [[dict get $touched $name] getBTerms]] == 0} {
    error "eco2.tcl: net $name is left without a load"
  }
}
note "$removed cells of the old scan_en tree removed, which served only the gates"

# gates beside their port buffers
set moved_gates {}
dict for {index item} $strings {
  lassign $item gate repeaters buffer
  if {![llength $repeaters]} {
    note "[$gate getName] stays at [um [lindex [$gate getLocation] 0]],[um [lindex [$gate getLocation] 1]], beside [$buffer getName]"
    continue
  }
  set chain_net [[$gate findITerm A] getNet]
  set gated_net [[$gate findITerm Y] getNet]
  set first [[lindex $repeaters 0] findITerm A]
  set last_net [[$buffer findITerm A] getNet]
  [$gate findITerm A] disconnect
  $first disconnect
  $first connect $chain_net
  [$buffer findITerm A] disconnect
  [$gate findITerm A] connect $last_net
  [$buffer findITerm A] connect $gated_net
  lassign [$gate getLocation] x y
  lassign [dict get $targets $index] tx ty
  puts $log "moved [$gate getName] from [um $x] [um $y]"
  # The region hook gave each gate the region of its station, from the neighbours of its
  # chain net. Beside its port buffer it stands in the strip above the regions, which holds the
  # cells of no region, as the port buffers are.
  set group [$gate getGroup]
  if {$group ne "NULL"} {
    $group removeInst $gate
    puts $log "[$gate getName] leaves region [$group getName]"
  }
  $gate setLocation $tx $ty
  $gate setPlacementStatus PLACED
  dict set moved_gates [$gate getName] 1
  touch $chain_net
  touch $gated_net
  touch $last_net
}

# the branch
touch $scan_en_net
set net $scan_en_net
set branch {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set master [expr {$stage == $stages ? $driver_master : $repeater_master}]
  set inst [odb::dbInst_create $block $master scan_en_branch_$stage]
  set next [odb::dbNet_create $block scan_en_branch_${stage}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $next
  lassign [lindex $points $stage] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend branch $inst
  touch $next
  set net $next
}
dict for {index item} $strings {
  [[lindex $item 0] findITerm B] connect $net
}
dict for {name inst} $held {
  if {![dict exists $dead $name]} {
    $inst setDoNotTouch 1
  }
}
dict for {name net} $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
note "[dict size $held] dont_touch cells and [dict size $held_nets] dont_touch nets freed for the edit and marked again"
global_connect

# Only the new and moved cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_gates [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set aims {}
foreach inst [concat $branch [lmap item [dict values $strings] { lindex $item 0 }]] {
  dict set aims [$inst getName] [list $inst [$inst getLocation]]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name item} $aims {
  lassign $item inst aim
  lassign $aim ax ay
  lassign [$inst getLocation] x y
  set move [expr {abs($x - $ax) + abs($y - $ay)}]
  if {![$inst isPlaced] || $move > $max_move} {
    error "eco2.tcl: $name found no site within [um $max_move] um of [um $ax],[um $ay]"
  }
  puts $log "placed $name [[$inst getMaster] getName] [um $x] [um $y]"
}
check_placement -verbose
filler_placement $fill_masters
global_connect

# Only the changed nets are routed again.
dict for {name net} $touched {
  puts $log "routed [expr {[string match scan_en_branch_* $name] ? "new" : "changed"}] $name"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1

source [file join [file dirname [info script]] route_checks.tcl]
route_checks $block $out/eco2_route_drc.rpt

# twin swaps that the timing of the changed layout asks for (eco/eco2.mk gives each its reason)
# A cell is swapped only for the other threshold voltage's twin of the same size, footprint and
# pins, so its wires stay as they are; the swap comes after routing, so that the router does not
# route its nets and their neighbours again.
foreach {name master} $::env(ECO_SWAPS) {
  set inst [$block findInst $name]
  set twin [$db findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "eco2.tcl: no cell $name or no master $master for a swap"
  }
  set from [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $from {} ] ne [regsub {_ASAP7_75t_[LR]$} $master {}] || $from eq $master
      || [$twin getWidth] != [[$inst getMaster] getWidth]} {
    error "eco2.tcl: $master is no threshold-voltage twin of $name ($from)"
  }
  set hold [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $hold
  puts $log "resized $name from $from to $master"
  note "$name swapped from $from to $master"
}
note "cells added [llength $branch], removed $removed, moved $moved, resized [expr {[llength $::env(ECO_SWAPS)] / 2}]; nets removed $nets_removed, nets routed again [dict size $touched] ([llength $branch] of them new), router violations 0, unrouted nets 0"
close $log
write_db $out/6_1_fill.odb
