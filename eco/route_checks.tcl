# Checks of a routed ECO: no violation in the router's report, no signal net without wires
proc route_checks {block report} {
  if {![file exists $report]} {
    error "route_checks: no router report $report"
  }
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$violations} {
    error "route_checks: $violations router violations in $report"
  }

  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "route_checks: [llength $unrouted] nets without wires, first [lrange $unrouted 0 4]"
  }
}
