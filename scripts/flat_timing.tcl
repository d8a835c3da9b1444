# Flat timing of fec_top with its six engines linked from the engine's own netlist

set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $out/summary.tsv w]
puts $summary "corner\tmode\tcheck\tpaths\tworst_ps\tfailing_endpoints"

# Worst slack in ps of the paths that the options select, or an empty string without any.
proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

# Endpoints with negative slack, each with its worst slack in ps.
proc failing_endpoints {side args} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    set name [get_full_name [get_property $end endpoint]]
    if {$slack < 0 && (![dict exists $found $name] || $slack < [dict get $found $name])} {
      dict set found $name $slack
    }
  }
  return $found
}

# Nets that a SPEF annotates, by their names in the netlist.
proc spef_nets {path design} {
  set handle [open $path]
  set map {}
  set nets {}
  set named ""
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set map $key $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      if {[dict exists $map $key]} {
        set key [dict get $map $key]
      }
      dict set nets [regsub -all {\\(.)} $key {\1}] 1
    } else {
      regexp {^\*DESIGN "(.*)"} $line -> named
    }
  }
  close $handle
  if {$named ne $design} {
    error "$path is a SPEF of '$named', not of $design"
  }
  return $nets
}

# Nets under the prefix that join two or more pins or ports and are missing from the SPEF. A
# net with one pin inside an engine also counts where it reaches a port of the engine.
proc missing_parasitics {prefix annotated {ports {}}} {
  set missing {}
  foreach net [get_nets $prefix*] {
    set name [string range [get_full_name $net] [string length $prefix] end]
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends == 1 && [dict exists $ports $name]} {
      incr ends
    }
    if {$ends >= 2 && ![dict exists $annotated $name]} {
      lappend missing $prefix$name
    }
  }
  return $missing
}

proc level_of {name} {
  if {[regexp {^(u_engine\d+)/} $name -> engine]} {
    return $engine
  }
  return top
}

set status [catch {

  foreach path [list {*}$::env(FLAT_LIBS) $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_TOP_NETLIST) \
      $::env(FLAT_ENGINE_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }

  # libraries and netlists
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_ENGINE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  set top_nets [spef_nets $::env(FLAT_TOP_SPEF) fec_top]
  set engine_nets [spef_nets $::env(FLAT_ENGINE_SPEF) fec_engine]

  set negative {}
  foreach timing_mode $::env(FLAT_MODES) {
    puts "flat timing $corner $timing_mode"

    # Linking again clears the previous mode's constraints and parasitics.
    if {![link_design fec_top]} {
      error "fec_top does not link"
    }

    # Fill, tap and decap cells have no Liberty and become empty boxes. Any other cell without
    # one would cut paths silently.
    set physical 0
    foreach cell [get_cells -hierarchical *] {
      if {[get_property $cell liberty_cell] ne "NULL" || [get_property $cell is_hierarchical]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
        error "[get_full_name $cell] ($master) has no Liberty cell and no netlist"
      }
      incr physical
    }

    # engines
    set engines [get_cells -quiet -filter "ref_name == fec_engine" *]
    if {[llength $engines] != 6} {
      error "found [llength $engines] instances of fec_engine in fec_top, not six"
    }

    # parasitics
    # The router reads a net that a SPEF leaves out without a word, and a net that crosses into
    # an engine then times as a lumped load, so every net of both levels is looked up first.
    set missing [missing_parasitics "" $top_nets]
    foreach engine $engines {
      set ports {}
      foreach pin [get_pins -of_objects $engine] {
        dict set ports [get_property $pin name] 1
      }
      lappend missing {*}[missing_parasitics [get_full_name $engine]/ $engine_nets $ports]
    }
    if {[llength $missing]} {
      error "[llength $missing] nets have no parasitics, first [join [lrange $missing 0 4] {, }]"
    }
    read_spef $::env(FLAT_TOP_SPEF)
    foreach engine $engines {
      read_spef -path [get_full_name $engine] $::env(FLAT_ENGINE_SPEF)
    }

    # A driver without parasitics is only allowed where nothing loads it (unused ports and the
    # adders' open carry outputs). Otherwise a SPEF did not match its netlist.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set open_drivers 0
    foreach line [lrange [split $annotation \n] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match {Found *} $name]} {
        continue
      }
      set driver [get_pins -quiet $name]
      if {![llength $driver]} {
        set driver [get_ports -quiet $name]
      }
      if {![llength $driver]} {
        error "cannot find the unannotated driver $name"
      }
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "$name drives loads and has no parasitics"
      }
      incr open_drivers
    }
    puts "  [llength [get_cells -hierarchical *]] cells, $physical of them fill, tap and decap; $open_drivers unloaded drivers without parasitics"

    # constraints
    # The SDC reads its mode from the environment alone and falls back to the flow's mode
    # without it, so check that the mode took.
    set ::env(SIGNOFF_MODE) $timing_mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::clock_tree_built 1
    source $::env(FLAT_SDC)
    if {$::mode ne $timing_mode} {
      error "the SDC ran in mode $::mode, not $timing_mode"
    }
    set_propagated_clock [all_clocks]
    foreach engine $engines {
      set clocks [get_property [get_pins [get_full_name $engine]/clk] clocks]
      if {[lsearch -exact [lmap clock $clocks { get_name $clock }] clk] < 0} {
        error "clk does not reach [get_full_name $engine]/clk"
      }
    }
    set reference [lindex $::core_outside [expr {[lsearch -exact $::core_outside -reference_pin] + 1}]]
    if {$reference ne ""} {
      puts "  clk port budgets count from [get_full_name $reference]"
    }

    # clock arrival by level
    # Mean of early and late arrival at the rising-edge registers of clk, macros left out.
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      dict lappend arrivals [level_of [get_full_name $pin]] [list $early $late]
    }
    puts [format "  %-10s %9s %8s %10s %9s" level registers "mean ps" "early min" "late max"]
    set every {}
    foreach level [lsort [dict keys $arrivals]] {
      set times [dict get $arrivals $level]
      set means [lmap time $times { expr {([lindex $time 0] + [lindex $time 1]) / 2.0} }]
      lappend every {*}$means
      puts [format "  %-10s %9d %8.1f %10.1f %9.1f" $level [llength $times] \
        [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] \
        [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]] \
        [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]]
    }
    puts [format "  %-10s %9d %8.1f" all [llength $every] [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]]

    # engine boundary
    set into {}
    set out_of {}
    foreach pin [get_pins -of_objects $engines] {
      if {[get_property $pin name] eq "clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend into $pin
      } else {
        lappend out_of $pin
      }
    }
    if {![llength [find_timing_paths -through $into -path_delay max -group_path_count 1]]} {
      error "no timed path enters an engine"
    }

    # checks
    foreach check $checks {
      set side [dict get {setup max hold min} $check]
      set report $out/${timing_mode}_$check.rpt
      file delete $report
      foreach {paths through} [list all {} "into engines" [list -through $into] "out of engines" [list -through $out_of]] {
        set worst [worst_slack $side {*}$through]
        set failing [failing_endpoints $side {*}$through]
        puts $summary "$corner\t$timing_mode\t$check\t$paths\t[expr {$worst eq "" ? "none" : [format %.1f $worst]}]\t[dict size $failing]"
        set where {}
        dict for {name slack} $failing {
          dict lappend where [level_of $name] $slack
        }
        set levels [lmap {level slacks} $where {
          format "%s %d (%.1f)" $level [llength $slacks] [tcl::mathfunc::min {*}$slacks]
        }]
        puts [format "  %-5s %-15s worst %9s ps  %5d failing endpoints  %s" $check $paths \
          [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [dict size $failing] [join [lsort $levels] ", "]]
        if {$paths eq "all" && [dict size $failing]} {
          lappend negative "$timing_mode $check"
        }
        set handle [open $report a]
        puts $handle "==== $check, $paths\n"
        close $handle
        report_checks -path_delay $side {*}$through -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
          -format full_clock_expanded -fields {slew cap input_pin} -digits 1 >> $report
      }
    }
  }
  close $summary

} message]

if {$status} {
  puts "flat timing $corner: cannot run: $message"
  exit 2
}
if {[llength $negative]} {
  puts "flat timing $corner: FAIL, negative slack in [join $negative {, }]"
  exit 1
}
puts "flat timing $corner: PASS"
