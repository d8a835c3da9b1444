# Final layout of one level, with one corner's timing views where the session needs them
if {[info exists ::env(HANDOFF_LIBS)]} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_LEVEL)} {
  error "[file tail $::env(HANDOFF_DEF)] holds [$block getName], not $::env(HANDOFF_LEVEL)"
}

