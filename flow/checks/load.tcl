# Final layout of a level with both timing corners
define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# A DEF stands in for the database when a check is shown a changed layout.
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

file mkdir $::env(CHECK_OUT)
set results [open $::env(CHECK_OUT)/$check_part.txt w]
puts $results "level [$block getName]"
puts $results "layout $layout"
