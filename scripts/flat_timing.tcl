# Flat timing of fec_top with its six engines linked from the engine's own netlist

set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set out $::env(FLAT_OUT)
file mkdir $out

# With FLAT_ENGINE_VIEW the engines are linked from their timing view instead, as the top's
# sign-off sees them. That session only writes the boundary figures that the flat one compares.
set views [expr {[info exists ::env(FLAT_ENGINE_VIEW)] && $::env(FLAT_ENGINE_VIEW) ne ""}]
set design [expr {$views ? "views" : "flat"}]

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

# The pin whose arrival stands for an engine's clock input. A view's clk pin is a leaf pin. Flat,
# clk is a pin of the hierarchy, which OpenSTA gives no arrival and no clocks, so the engine's one
# leaf load of clk stands in, the input of its clock root buffer.
proc engine_clock_pin {engine} {
  set name [get_full_name $engine]
  set pin [get_pins $name/clk]
  if {![get_property $engine is_hierarchical]} {
    return $pin
  }
  set loads {}
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name/clk]] {
    if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
      lappend loads $leaf
    }
  }
  if {[llength $loads] != 1} {
    error "$name/clk has [llength $loads] leaf loads inside the engine, not one"
  }
  return [lindex $loads 0]
}

# A register that the clock does not reach in a mode (shift blocks some) reads an infinite
# arrival, and the midpoint of its early and late arrival is then no number.
proc finite_time {value} {
  return [expr {[string is double -strict $value] && ![regexp -nocase {inf|nan} $value] && abs($value) < 1e20}]
}

proc level_of {name} {
  if {[regexp {^(u_engine\d+)/} $name -> engine]} {
    return $engine
  }
  return top
}

# clock gates held open
# The kit's clock gate passes the clock whenever ENA or SE is 1. Its Liberty gives the falling arc
# for that state a when condition and leaves the rising edge to an unconditional arc, which OpenSTA
# turns off once a condition on another arc between the same pins holds. Shift holds SE at 1
# through test_mode, so OpenSTA then passes no rising edge and the 2,645 registers behind each
# engine's gates lose their clock. We put an unknown value on every gate pin that case analysis
# holds at 1. The gate then passes both edges with the kit's delays, ENA keeps its clock gating
# check, and the constant still reaches everything else that test_mode drives. This runs after
# each set_case_analysis so that the value is in place before the first timing update. Set later,
# it would make OpenSTA calculate every delay again.
namespace eval flat {
  variable opened {}
}

proc flat::open_held_gates {args} {
  variable opened
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"] {
    foreach name {ENA SE} {
      set pin [get_pins [get_full_name $gate]/$name]
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        set_logic_dc $pin
        lappend opened [get_full_name $pin]
      }
    }
  }
}
trace add execution set_case_analysis leave flat::open_held_gates

# OpenSTA warns on every constant propagation that such a pin differs from the 1 on its net.
suppress_msg 1521

# port reference
# The top's sign-off times each engine as its view, so the mean arrival behind at_mean_arrival
# covers the top's own registers only. Read flat, sign-off's procedure would take in the engines'
# registers as well and move every port budget by 20 ps or more. We therefore put our own
# at_mean_arrival in place of sign-off's each time the SDC sources it. It takes the mean by the
# same rule (rising-edge registers of the clock, no macros and no clock gates, each at the
# midpoint of its early and late arrival) over the top's own registers.
#
# The register nearest the mean is a near tie among dozens (52 lie within 0.25 ps of it at SS in
# top-s4), and a session that reads them even 0.2 ps apart from sign-off's picks another register.
# That pick moves port slack by up to 6 ps through the clock reconvergence credit. We therefore
# take the sign-off run's reference register, once it is seen to be a
# register of the top, our mean lies within 1 ps of the sign-off mean, and the register's own
# arrival within 5 ps of it. Flat, the engines' clock pins load the tree as wired rather than as
# one pin capacitance, which moved that register 3.9 ps from sign-off's mean at SS in top-r14.
namespace eval flat {
  variable references {}
  variable signoff {}
  variable tolerance 1.0
  variable pin_tolerance 5.0
}

proc flat::at_mean_arrival {clock} {
  variable references
  variable signoff
  variable tolerance
  variable pin_tolerance
  set_propagated_clock [all_clocks]
  set middles {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set name [get_full_name $pin]
    if {[level_of $name] ne "top"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite_time $early] || ![finite_time $late]} {
      continue
    }
    dict set middles $name [list [expr {($early + $late) / 2.0}] $early $late $pin]
  }
  if {![dict size $middles]} {
    error "at_mean_arrival: $clock reaches no register of the top's own"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap {name times} $middles { lindex $times 0 }]] / [dict size $middles]}]
  set ranked [lmap {name times} $middles { list [expr {abs([lindex $times 0] - $mean)}] $name }]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]

  if {![dict exists $signoff $clock]} {
    error "at_mean_arrival: no sign-off reference for $clock"
  }
  set theirs [dict get $signoff $clock]
  set reference [dict get $theirs pin]
  if {![dict exists $middles $reference]} {
    error "the sign-off reference $reference of $clock is no register of the top's own here"
  }
  lassign [dict get $middles $reference] middle early late pin
  foreach {what time limit} [list "our mean" $mean $tolerance "the arrival at $reference" $middle $pin_tolerance] {
    if {abs($time - [dict get $theirs mean]) > $limit} {
      error [format "%s of %s (%.2f ps) is more than %.1f ps off the sign-off mean (%.2f ps)" \
        $what $clock $time $limit [dict get $theirs mean]]
    }
  }
  dict set references $clock [dict create pin $reference registers [dict size $middles] mean $mean \
    early $early late $late nearest $nearest]
  return [list -clock $clock -reference_pin $pin]
}

proc flat::mean_clock_arrival {clock args} {
  at_mean_arrival $clock
  return [dict get $flat::references $clock mean]
}

# Called after every source command. Once sign-off's file has defined its procs, ours replace them.
proc flat::after_source {command code result operation} {
  if {[info procs ::at_mean_arrival] eq ""} {
    return
  }
  foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info procs ::$name] ne ""} {
      rename ::$name ""
    }
    interp alias {} ::$name {} ::flat::$name
  }
}
trace add execution source leave flat::after_source

# The reference pin and mean arrival of the top's sign-off run, from its effective SDC and its
# report, for one clock.
proc signoff_reference {run timing_mode corner clock} {
  set sdc $run/timing/$timing_mode/$corner/effective.sdc
  set report $run/report.json
  foreach path [list $sdc $report] {
    if {![file readable $path]} {
      error "cannot read $path, the top's sign-off run to compare the port reference with"
    }
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set pattern [format {set_input_delay [^\n]*-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
  if {![regexp $pattern $text -> pin]} {
    error "$sdc has no input delay on $clock with a reference pin"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set figure clock_arrival_${clock}_${timing_mode}_${corner}_ns
  if {![regexp "\"$figure\": (\[-0-9.eE+\]+)" $text -> mean]} {
    error "$report has no figure $figure"
  }
  return [dict create pin $pin mean [expr {$mean * 1000.0}]]
}

# Worst hold (min) or setup (max) slack of the top's sign-off run at each endpoint, from the
# run's slack table.
proc signoff_slacks {run timing_mode corner side} {
  set path $run/timing/$timing_mode/$corner/sta.tsv
  if {![file readable $path]} {
    error "cannot read $path, the top's sign-off slack table"
  }
  set handle [open $path]
  set found {}
  while {[gets $handle line] >= 0} {
    if {![string match "slack\t$side\t*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] < 6 || ![string is double -strict [lindex $fields 4]]} {
      close $handle
      error "cannot read the line '$line' of $path"
    }
    set name [lindex $fields 5]
    set slack [expr {[lindex $fields 4] * 1000.0}]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  close $handle
  if {![dict size $found]} {
    error "$path holds no $side slack"
  }
  return $found
}

# Boundary figures for every engine pin but clk, one row a pin and check: the worst slack through
# the pin, the clock at the engine's clock input, for an output the earliest (hold) or latest
# (setup) arrival at the pins of the top that it drives, and for a view's input the setup or hold
# time that the view gives.
#
# A path search through each of the 1,700 pins ran for hours flat in OpenSTA. The slack is read
# instead at the leaf pins that every path through the boundary pin passes: the top's loads of an
# output, and for an input the view's own pin or, flat, the engine's loads of that port. Both
# sessions read it the same way, so the difference between them stands.
proc pin_slack {pins side} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc boundary_rows {engines checks} {
  variable ::flat::unconnected 0
  set rows {}
  foreach engine $engines {
    set name [get_full_name $engine]
    set flat [get_property $engine is_hierarchical]
    set clock_pin [engine_clock_pin $engine]
    foreach pin [get_pins -of_objects $engine] {
      set port [get_property $pin name]
      if {$port eq "clk"} {
        continue
      }
      set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]

      # Pins without a pin of the top on their net (sts_sched_valid, which the top leaves
      # unloaded) are counted and left out.
      set net [get_nets -quiet -of_objects $pin]
      set outside [get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq "in" ? "output" : "input"}]"]
      set outside [lmap other $outside { expr {[string match $name/* [get_full_name $other]] ? [continue] : $other} }]
      if {[llength [get_ports -quiet -of_objects $net]]} {
        error "[get_full_name $pin] meets a port of the top without a clamp"
      }
      if {![llength $outside]} {
        incr ::flat::unconnected
        continue
      }
      if {$direction eq "out"} {
        set carriers $outside
      } elseif {!$flat} {
        set carriers [list $pin]
      } else {
        set carriers {}
        foreach load [get_pins -quiet -of_objects [get_nets -quiet $name/$port]] {
          if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
            lappend carriers $load
          }
        }
      }

      foreach check $checks {
        set side [dict get {setup max hold min} $check]
        set slack [pin_slack $carriers $side]
        if {$slack eq ""} {
          continue
        }
        set margin ""
        if {$direction eq "in" && !$flat} {
          set ends [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends]} {
            set margin [expr {[[lindex $ends 0] margin] * 1e12}]
          }
        }
        set clock [get_property $clock_pin arrival_${side}_rise]
        set arrival ""
        if {$direction eq "out"} {
          set times {}
          foreach other $outside {
            lappend times [get_property $other arrival_${side}_rise] [get_property $other arrival_${side}_fall]
          }
          set arrival [tcl::mathfunc::$side {*}$times]
        }
        lappend rows [list $name $port $direction $check $slack $arrival $clock $margin]
      }
    }
  }
  return $rows
}

set status [catch {

  set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
  if {$views} {
    lappend inputs $::env(FLAT_ENGINE_VIEW)
  } else {
    lappend inputs $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_ENGINE_SPEF) $::env(FLAT_VIEW_BOUNDARY)
  }
  foreach path $inputs {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  set signoff_run $::env(FLAT_SIGNOFF)

  # libraries and netlists
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  if {$views} {
    read_liberty $::env(FLAT_ENGINE_VIEW)
  } else {
    set engine_nets [spef_nets $::env(FLAT_ENGINE_SPEF) fec_engine]
  }
  set top_nets [spef_nets $::env(FLAT_TOP_SPEF) fec_top]

  set summary [open $out/summary.tsv w]
  puts $summary "corner\tmode\tcheck\tpaths\tworst_ps\tfailing_endpoints"

  set clocks [open $out/clocks.tsv w]
  puts $clocks "corner\tmode\tlevel\tregisters\tclocked"
  close $clocks

  set faults {}
  foreach timing_mode $::env(FLAT_MODES) {
    puts "flat timing $corner $timing_mode ($design)"

    # Linking again clears the previous mode's constraints and parasitics. OpenSTA drops the
    # netlists once it has linked them, so each mode reads them again.
    if {!$views} {
      read_verilog $::env(FLAT_ENGINE_NETLIST)
    }
    read_verilog $::env(FLAT_TOP_NETLIST)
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
    foreach engine $engines {
      set hierarchical [get_property $engine is_hierarchical]
      if {$hierarchical == $views} {
        error "[get_full_name $engine] is [expr {$hierarchical ? "its netlist" : "a Liberty cell"}] in the $design session"
      }
    }

    # parasitics
    # The timer reads a net that a SPEF leaves out without a word, and a net that crosses into
    # an engine then times as a lumped load, so every net of both levels is looked up first.
    set missing [missing_parasitics "" $top_nets]
    if {!$views} {
      foreach engine $engines {
        set ports {}
        foreach pin [get_pins -of_objects $engine] {
          dict set ports [get_property $pin name] 1
        }
        lappend missing {*}[missing_parasitics [get_full_name $engine]/ $engine_nets $ports]
      }
    }
    if {[llength $missing]} {
      error "[llength $missing] nets have no parasitics, first [join [lrange $missing 0 4] {, }]"
    }
    read_spef $::env(FLAT_TOP_SPEF)
    if {!$views} {
      foreach engine $engines {
        read_spef -path [get_full_name $engine] $::env(FLAT_ENGINE_SPEF)
      }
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
      set net ""
      if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
      } elseif {[llength [get_ports -quiet $name]]} {
        # A port's net carries the port's name.
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
      } else {
        error "cannot find the unannotated driver $name"
      }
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
    set flat::references {}
    set flat::signoff {}
    set flat::opened {}
    foreach clock {clk pclk} {
      dict set flat::signoff $clock [signoff_reference $signoff_run $timing_mode $corner $clock]
    }
    source $::env(FLAT_SDC)
    if {$::mode ne $timing_mode} {
      error "the SDC ran in mode $::mode, not $timing_mode"
    }
    set_propagated_clock [all_clocks]
    foreach engine $engines {
      set clock_pin [engine_clock_pin $engine]
      set clocks [get_property $clock_pin clocks]
      if {[lsearch -exact [lmap clock $clocks { get_name $clock }] clk] < 0} {
        error "clk does not reach [get_full_name $clock_pin]"
      }
    }

    # port reference against the top's sign-off
    foreach clock {clk pclk} {
      if {![dict exists $flat::references $clock]} {
        error "the SDC took no port reference for $clock from at_mean_arrival"
      }
      set ours [dict get $flat::references $clock]
      set theirs [dict get $flat::signoff $clock]
      puts [format "  %-4s ports count from %s, early %.1f late %.1f ps" $clock \
        [dict get $ours pin] [dict get $ours early] [dict get $ours late]]
      puts [format "       mean of %d top registers %.2f ps, sign-off %s %.2f ps, flat minus sign-off %+.2f ps; nearest here %s" \
        [dict get $ours registers] [dict get $ours mean] [file tail $signoff_run] [dict get $theirs mean] \
        [expr {[dict get $ours mean] - [dict get $theirs mean]}] [dict get $ours nearest]]
    }
    if {[llength $flat::opened]} {
      puts "  [llength $flat::opened] clock gate pins held at 1 by case analysis timed as unknown, first [lindex $flat::opened 0]"
    }

    if {$views} {
      if {$timing_mode eq "func"} {
        set handle [open $out/boundary.tsv w]
        puts $handle "engine\tport\tdirection\tcheck\tslack_ps\tarrival_ps\tclock_ps\tmargin_ps"
        foreach row [boundary_rows $engines $checks] {
          puts $handle [join $row \t]
        }
        close $handle
        puts "  boundary figures written to $out/boundary.tsv, $::flat::unconnected pins without a pin of the top left out"
      }
    }

    # clocked registers
    # Every register (all_registers, which takes in the SRAMs) needs both edges of its clock,
    # early and late, at its clock pin. One edge is not enough, because a held gate as above
    # still passes the falling one. In off the engines are unpowered, so only the top's own count.
    if {!$views} {
      set counted {}
      set unclocked {}
      foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set level [level_of $name]
        if {$timing_mode eq "off" && $level ne "top"} {
          continue
        }
        dict incr counted $level
        set clocked [llength [get_property $pin clocks]]
        foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
          if {![finite_time [get_property $pin $property]]} {
            set clocked 0
          }
        }
        if {!$clocked} {
          dict lappend unclocked $level $name
        }
      }
      set handle [open $out/clocks.tsv a]
      puts [format "  %-10s %9s %8s" level registers clocked]
      foreach level [lsort [dict keys $counted]] {
        set registers [dict get $counted $level]
        set missing [expr {[dict exists $unclocked $level] ? [llength [dict get $unclocked $level]] : 0}]
        puts [format "  %-10s %9d %8d" $level $registers [expr {$registers - $missing}]]
        puts $handle [join [list $corner $timing_mode $level $registers [expr {$registers - $missing}]] \t]
      }
      close $handle
      if {$timing_mode eq "off"} {
        puts "  the engines' registers are unpowered in off and left out"
      }
      if {[dict size $unclocked]} {
        set names [concat {*}[dict values $unclocked]]
        set levels [lmap {level pins} $unclocked { format "%s %d" $level [llength $pins] }]
        puts "  [llength $names] registers without a clock arrival in $timing_mode: [join $levels {, }]"
        puts "  first [join [lrange $names 0 4] {, }]"
        lappend faults "registers without a clock in $timing_mode"
      }
    }

    # clock arrival by level
    # Mean of early and late arrival at the rising-edge registers of clk, macros left out.
    if {!$views} {
      set arrivals {}
      foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
          continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite_time $early] || ![finite_time $late]} {
          continue
        }
        dict lappend arrivals [level_of [get_full_name $pin]] [list $early $late]
      }
      if {![dict size $arrivals]} {
        error "clk reaches no register with an arrival"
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
    }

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
      set signoff [signoff_slacks $signoff_run $timing_mode $corner $side]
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
        set handle [open $report a]
        puts $handle "==== $check, $paths\n"
        close $handle
        report_checks -path_delay $side {*}$through -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
          -format full_clock_expanded -fields {slew cap input_pin} -digits 1 >> $report
        if {$paths ne "all"} {
          continue
        }

        # Every failing endpoint with the sign-off slack of the same endpoint. Endpoints inside
        # the engines have none, because sign-off times the engines as views.
        set handle [open $out/${timing_mode}_${check}_failing.tsv w]
        puts $handle "endpoint\t${design}_ps\tsignoff_ps"
        set not_failing {}
        dict for {name slack} [lsort -stride 2 -index 1 -real $failing] {
          set theirs none
          set passes 1
          if {[dict exists $signoff $name]} {
            set theirs [format %.2f [dict get $signoff $name]]
            set passes [expr {[dict get $signoff $name] >= 0}]
          }
          puts $handle [format "%s\t%.2f\t%s" $name $slack $theirs]
          if {$passes} {
            lappend not_failing [list $name $slack $theirs]
          }
        }
        close $handle
        puts [format "        %d of them fail sign-off too, %d pass there or are not timed there" \
          [expr {[dict size $failing] - [llength $not_failing]}] [llength $not_failing]]
        foreach row [lrange $not_failing 0 19] {
          lassign $row name slack theirs
          puts [format "        not failing in sign-off: %s %.2f ps, sign-off %s ps" $name $slack $theirs]
        }
        if {!$views && [dict size $failing]} {
          lappend faults "negative slack in $timing_mode $check"
        }
      }
    }

    # engine boundary against the views
    # Flat minus view for each pin: slack, the clock at the engine's clk pin, and for an output
    # the delay from that pin to the pins of the top that it drives, which is the clock-to-output
    # plus the top's wire to its clamp.
    if {!$views && $timing_mode eq "func"} {
      set handle [open $::env(FLAT_VIEW_BOUNDARY)]
      set header [gets $handle]
      set view_rows {}
      while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 8} {
          error "cannot read the line '$line' of $::env(FLAT_VIEW_BOUNDARY)"
        }
        dict set view_rows [join [lrange $fields 0 3] /] $fields
      }
      close $handle
      if {![dict size $view_rows]} {
        error "$::env(FLAT_VIEW_BOUNDARY) holds no boundary figures"
      }
      set handle [open $out/boundary.tsv w]
      puts $handle "engine\tport\tdirection\tcheck\tview_slack_ps\tflat_slack_ps\tslack_difference_ps\tview_clock_ps\tflat_clock_ps\tview_clock_to_output_ps\tflat_clock_to_output_ps\tview_margin_ps\tflat_margin_ps"
      set groups {}
      set unmatched 0
      foreach row [boundary_rows $engines $checks] {
        lassign $row engine port direction check slack arrival clock
        set key $engine/$port/$direction/$check
        if {![dict exists $view_rows $key]} {
          incr unmatched
          continue
        }
        lassign [dict get $view_rows $key] - - - - view_slack view_arrival view_clock view_margin
        dict unset view_rows $key
        set difference [expr {$slack - $view_slack}]
        set view_output ""
        set flat_output ""
        set flat_margin ""
        if {$direction eq "out"} {
          set view_output [format %.1f [expr {$view_arrival - $view_clock}]]
          set flat_output [format %.1f [expr {$arrival - $clock}]]
        } elseif {$view_margin ne ""} {
          # The flat path to the first register, as a setup or hold time at the port.
          set flat_margin [format %.1f [expr {$view_margin - $difference}]]
          set view_margin [format %.1f $view_margin]
        }
        puts $handle [join [list $engine $port $direction $check [format %.1f $view_slack] [format %.1f $slack] \
          [format %.1f $difference] [format %.1f $view_clock] [format %.1f $clock] $view_output $flat_output \
          $view_margin $flat_margin] \t]
        dict lappend groups "$direction $check" [list $difference $engine/$port]
      }
      close $handle
      set unmatched [expr {$unmatched + [dict size $view_rows]}]
      puts "  engine boundary, flat minus views ($::flat::unconnected pins without a pin of the top left out, $unmatched timed in one session only)"
      puts [format "  %-4s %-6s %6s %11s %8s  %s" side check pins "worst ps" "mean ps" "worst pin"]
      dict for {group differences} $groups {
        lassign [lindex [lsort -real -index 0 $differences] 0] worst pin
        set mean [expr {[tcl::mathop::+ {*}[lmap row $differences { lindex $row 0 }]] / [llength $differences]}]
        puts [format "  %-4s %-6s %6d %11.1f %8.1f  %s" {*}$group [llength $differences] $worst $mean $pin]
      }
    }
  }
  close $summary

} message]

if {$status} {
  puts "flat timing $corner: cannot run: $message"
  exit 2
}
if {$views} {
  puts "flat timing $corner: views measured"
  exit 0
}
if {[llength $faults]} {
  puts "flat timing $corner: FAIL, [join $faults {, }]"
  exit 1
}
puts "flat timing $corner: PASS"
