# Netlists of one level's final layout
if {![info exists ::env(HANDOFF_LIBS)]} {
  error "extract.tcl needs HANDOFF_LIBS"
}
source [file join [file dirname [info script]] load.tcl]

# Taps, fill and decap cells have no signal pins and stay out of the netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_POWER_NETLIST)
