# Every instance of a stage's database with its master and place, one line each
# CHECK_LAYOUT names the database and CHECK_CELLS the table that is written.
read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CHECK_CELLS) w]
set count 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] \t]
  incr count
}
close $out
if {!$count} {
  error "stage_cells.tcl: $::env(CHECK_LAYOUT) holds no instance"
}
puts "stage_cells.tcl: $count instances of $::env(CHECK_LAYOUT)"
