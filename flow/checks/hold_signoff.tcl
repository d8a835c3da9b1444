# Hold at every endpoint of a final layout as sign-off times it: one corner and one mode a
# session, sign-off's parasitics, in OpenSTA. CHECK_LEVEL names the design, whose netlist
# (CHECK_NETLIST, the top with the engines as their timing view) or sign-off's own database
# (CHECK_LAYOUT, in OpenROAD) is read.
source [file join [file dirname [info script]] hold_endpoints.tcl]
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set level $::env(CHECK_LEVEL)
if {[info exists ::env(CHECK_LAYOUT)]} {
  read_db $::env(CHECK_LAYOUT)
  set design [[ord::get_db_block] getName]
  if {$design ne $level} {
    error "hold_signoff.tcl: $::env(CHECK_LAYOUT) holds $design, not $level"
  }
} else {
  read_verilog $::env(CHECK_NETLIST)
  if {![link_design $level]} {
    error "hold_signoff.tcl: $level does not link"
  }
}

# A cell with signal pins and no Liberty cell would cut its paths without a word.
set unlinked {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] ne "NULL"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {![$pin is_pwr_gnd]} {
      lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
      break
    }
  }
}
if {[llength $unlinked]} {
  error "hold_signoff.tcl: [llength $unlinked] cells have no Liberty cell, first [join [lrange $unlinked 0 4] {, }]"
}

read_spef $::env(CHECK_SPEF)
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Without padding (CHECK_UNPADDED_DELAYS names the table of the hold cells' delays). Every arc
# of every hold cell is annotated with zero delay, so that each endpoint's slack is the worst
# over all of its paths with the hold cells made ideal, while their wires, loads and output
# slews stay as laid out.
if {[info exists ::env(CHECK_UNPADDED_DELAYS)]} {
  set cells {}
  foreach inst [get_cells *] {
    if {![is_hold_cell $inst]} {
      continue
    }
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      error "hold_signoff.tcl: hold cell [get_full_name $inst] is no buffer"
    }
    lappend cells [list $inst $inputs $outputs]
  }
  if {![llength $cells]} {
    error "hold_signoff.tcl: no hold cell in $level"
  }

  # each cell's early delay, the lesser of rise and fall
  set out [open $::env(CHECK_UNPADDED_DELAYS) w]
  foreach cell $cells {
    lassign $cell inst inputs outputs
    set delays {}
    foreach edge {rise fall} {
      set from [get_property $inputs arrival_min_$edge]
      set to [get_property $outputs arrival_min_$edge]
      if {$from ne "" && $to ne "" && abs($from) < 1e9 && abs($to) < 1e9} {
        lappend delays [expr {$to - $from}]
      }
    }
    set delay [expr {[llength $delays] ? [format %.2f [tcl::mathfunc::min {*}$delays]] : ""}]
    puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] $delay] \t]
  }
  close $out

  foreach cell $cells {
    lassign $cell inst inputs outputs
    set_assigned_delay -cell -from $inputs -to $outputs 0
  }
  puts "hold_signoff.tcl: [llength $cells] hold cells at zero delay"
}

write_hold_endpoints $::env(CHECK_OUT)
if {[info exists ::env(CHECK_SETUP_OUT)]} {
  write_endpoints $::env(CHECK_SETUP_OUT) max
}
