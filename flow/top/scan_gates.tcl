# scan_out gates beside their port buffers, with scan_en on a branch of their own
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc input_pins {net} {
  lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

# gates beside their port buffers
# The vote gave the gates no region. Each takes its port buffer's region, if the buffer has
# one, so that legalization keeps the pair together.
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_scan_gate\.g_bit\\?\[(\d+)\\?\]\.u_and$} [$inst getName] -> index]} {
    dict set gates $index $inst
  }
}
if {[dict size $gates] == 0} {
  error "scan_gates.tcl: no scan_out gates"
}
set x_sum 0
set y_sum 0
dict for {index gate} $gates {
  if {[$gate getGroup] ne "NULL"} {
    error "scan_gates.tcl: [$gate getName] is in region [[$gate getGroup] getName]"
  }
  set buffer [$block findInst scan_out_buffer_$index]
  if {$buffer eq "NULL" || [input_pins [[$gate findITerm Y] getNet]] ne [list [$buffer findITerm A]]} {
    error "scan_gates.tcl: [$gate getName] does not drive scan_out_buffer_$index alone"
  }
  if {[$buffer getGroup] ne "NULL"} {
    [$buffer getGroup] addInst $gate
  }
  lassign [$buffer getLocation] x y
  set x [expr {$x - [[$gate getMaster] getWidth]}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr x_sum $x
  incr y_sum $y
}

# gates off the scan_en tree
# Timing-driven global placement has already buffered scan_en for every load, the gates among
# them. Each gate leaves that tree, and the tree cells that then drive nothing are removed.
set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
set loose {}
dict for {index gate} $gates {
  set pin [$gate findITerm B]
  lappend loose [[$pin getNet] getName]
  $pin disconnect
}
set removed 0
while {[llength $loose]} {
  set loose [lassign $loose name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [input_pins $net]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      error "scan_gates.tcl: the scan_en tree reaches [$inst getName] ([[$inst getMaster] getName])"
    }
    lappend loose [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}

# scan_en branch
# One BUFx4f every 100 um from the row nearest the scan_en pin to the gates, and a BUFx6f
# among the gates for their B pins. The first repeater hangs on the port's own net, so that
# the branch adds none of the tree's depth.
set repeater_master [$db findMaster BUFx4f_ASAP7_75t_R]
set driver_master [$db findMaster BUFx6f_ASAP7_75t_R]
set pitch [expr {100 * $dbu}]

# The port buffers still stand at their pins' height, above the rows, so both ends of the
# branch are taken to the nearest row.
proc nearest_row_point {block x y width} {
  set nearest {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $row_x $row_y]
    }
  }
  lrange $nearest 1 2
}
set pin [[lindex [$scan_en getBPins] 0] getBBox]
lassign [nearest_row_point $block [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
  [$repeater_master getWidth]] start_x start_y
lassign [nearest_row_point $block [expr {$x_sum / [dict size $gates]}] [expr {$y_sum / [dict size $gates]}] \
  [$driver_master getWidth]] end_x end_y

set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set stages [expr {max(1, int(ceil(double($length) / $pitch)))}]
set net $scan_en_net
set branch {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set master [expr {$stage == $stages ? $driver_master : $repeater_master}]
  set inst [odb::dbInst_create $block $master scan_en_branch_$stage]
  set next [odb::dbNet_create $block scan_en_branch_${stage}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $next
  $inst setLocation [expr {$start_x + ($end_x - $start_x) * $stage / $stages}] \
    [expr {$start_y + ($end_y - $start_y) * $stage / $stages}]
  $inst setPlacementStatus PLACED
  lappend branch $inst $next
  set net $next
}
dict for {index gate} $gates {
  [$gate findITerm B] connect $net
}

# The branch is dont_touch, so that repair neither resizes nor buffers it. Its stages are set
# by the pitch above, and the flow gives its one path, scan_en to scan_out, 14 cycles.
foreach object $branch {
  $object setDoNotTouch 1
}
puts [format "scan_gates.tcl: %d gates beside their port buffers; scan_en tree cells removed: %d; branch of %d %s and 1 %s over %.1f um" \
  [dict size $gates] $removed $stages [$repeater_master getName] [$driver_master getName] [expr {double($length) / $dbu}]]
