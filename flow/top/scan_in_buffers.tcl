# scan_in port buffers
# The stock step leaves the scan inputs unbuffered, and only the repairs' own buffers stood
# between most of them and their first flop. Where a chain starts on a flop's SI pin straight
# from its port, a buffer beside the pin takes the port (trial top-r29: scan_in[27] on
# u_reset_sync_apb.meta, which sign-off's port buffer check failed). The buffers go in on the
# routed layout, with the routed repair's cells, which legalizes and routes them: one buffer put
# in at placement (trial top-r31) changed the clock tree that the tree builder made, and left the
# mean arrival 5.1 ps early at SS and 7.7 ps at FF, more than the trim can bring to both figures.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set first [lindex $loads 0]
  if {$first eq "" || [[[$first getInst] getMaster] isBlock]} continue
  if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [[[$first getInst] getMaster] getName]]} continue
  set buffer_net [odb::dbNet_create $block "scan_in_buffer_${index}_net"]
  set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$index"]
  foreach load $loads {
    $load disconnect
    $load connect $buffer_net
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $buffer_net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [ord::microns_to_dbu 2.0], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [ord::microns_to_dbu 1.0], [$pin yMin]))}]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  puts "scan_in_buffers.tcl: scan_in\[$index\] gets a port buffer"
}
