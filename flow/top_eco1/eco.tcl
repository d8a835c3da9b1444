# Scan output gates on release 1.0's final database
# The patched RTL puts one AND cell in front of every scan_out port, with scan_en on its second
# input. The resynthesized netlist names the gates, and they are copied here by name: each goes
# in front of the port buffer that the scan stitch placed at the east edge, which leaves the
# buffer driving the port as before. The top's own chains end on a tie in the RTL and on their
# last flop in the layout, so their gates take the net that the port buffer reads today, as the
# engine chains' gates do.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT)
file mkdir $out

# gates of the resynthesized netlist
set handle [open $::env(ECO_NETLIST)]
set text [read $handle]
close $handle
set gates {}
foreach {match master name body} [regexp -all -inline {\n\s*(\S+)\s+\\(u_scan_gate\.g_bit\[\d+\]\.u_and)\s+\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [string trim $net]
  }
  dict set gates $name [list $master $pins]
}
set chains [llength [lmap bterm [$block getBTerms] { if {![string match {scan_out\[*\]} [$bterm getName]]} continue; set bterm }]]
if {[dict size $gates] != $chains} {
  error "eco.tcl: [dict size $gates] scan_out gates in $::env(ECO_NETLIST), expected $chains"
}

# scan_en at the east end
# The gates take scan_en from one new buffer next to them. Its input joins the leaf of the
# existing scan_en tree whose driver stands nearest, on a net of scan_en's own polarity, so that
# the change adds one load to one net of the tree.
set port_buffers {}
set x_sum 0
set y_sum 0
dict for {name gate} $gates {
  lassign $gate master pins
  if {[dict get $pins B] ne "scan_en"} {
    error "eco.tcl: $name takes [dict get $pins B] on B, not scan_en"
  }
  set port [$block findBTerm [dict get $pins Y]]
  if {$port eq "NULL"} {
    error "eco.tcl: $name drives [dict get $pins Y], which is no port"
  }
  set drivers [lmap iterm [[$port getNet] getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  set buffer [[lindex $drivers 0] getInst]
  if {[llength $drivers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco.tcl: [dict get $pins Y] is not driven by a port buffer alone"
  }
  dict set port_buffers $name $buffer
  lassign [$buffer getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set centre_x [expr {$x_sum / [dict size $gates]}]
set centre_y [expr {$y_sum / [dict size $gates]}]

set leaf ""
set best 1e12
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      if {!$inverted} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best} {
          set best $distance
          set leaf $net
        }
      }
      continue
    }
    if {[regexp {^(BUF|HB)} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[string match INV* $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
}
if {$leaf eq ""} {
  error "eco.tcl: no buffered net of scan_en found"
}
puts [format "eco.tcl: scan_en taken from net %s, %.1f um from the port buffers" [$leaf getName] [expr {$best / 1000.0}]]

# fill around the gates
# The port buffers stand in the spine's top rows next to the east edge. Fill and decap cells in
# a window around them make room, and the window is filled again after legalization.
set dbu [$block getDbUnitsPerMicron]
set x_min [expr {$centre_x - $::env(ECO_WINDOW_UM) * $dbu}]
set x_max [$block getCoreArea]
set x_max [$x_max xMax]
set y_min [expr {$centre_y - 3 * 270}]
set y_max [expr {$centre_y + 4 * 270}]
set fill_masters $::env(FILL_CELLS)
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $x_min || [$box xMin] >= $x_max || [$box yMax] <= $y_min || [$box yMin] >= $y_max} continue
  odb::dbInst_destroy $inst
  incr fill_removed
}
puts "eco.tcl: $fill_removed fill cells removed next to the port buffers"

source $::env(TOP_SETTINGS_DIR)/global_route_layers.tcl
global_route -start_incremental

# gates and the scan_en buffer
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set enable_master [$db findMaster $::env(ECO_ENABLE_BUFFER)]
set enable_buffer [odb::dbInst_create $block $enable_master scan_out_gate_enable]
set enable_net [odb::dbNet_create $block scan_out_gate_enable_net]
[$enable_buffer findITerm A] connect $leaf
[$enable_buffer findITerm Y] connect $enable_net
$enable_buffer setLocation $centre_x $centre_y
$enable_buffer setPlacementStatus PLACED

set touched [list $leaf $enable_net]
dict for {name gate} $gates {
  lassign $gate master pins
  set buffer [dict get $port_buffers $name]
  set chain_net [[$buffer findITerm A] getNet]
  # The database keeps the brackets of a flattened name escaped, as the netlist reader does for
  # every other cell, so that timing and extraction find the gate by its name.
  set cell [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  regexp {\[(\d+)\]} $name -> index
  set gated [odb::dbNet_create $block "scan_out_gate_${index}_net"]
  [$buffer findITerm A] disconnect
  [$cell findITerm A] connect $chain_net
  [$cell findITerm B] connect $enable_net
  [$cell findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  lassign [$buffer getLocation] x y
  $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] $y
  $cell setPlacementStatus PLACED
  lappend touched $chain_net $gated
  puts "eco.tcl: [dict get $pins Y] gated by $name ([[$cell getMaster] getName]) in front of [$buffer getName]"
}
global_connect

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

filler_placement $fill_masters
global_connect

# routing of the touched nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco.tcl: [llength $touched] nets routed again"

write_db $out/6_1_fill.odb
