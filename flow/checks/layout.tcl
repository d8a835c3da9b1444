# Timing, placement, supplies and wiring of a level's final layout
set check_part layout
source [file join [file dirname [info script]] load.tcl]
set out $::env(CHECK_OUT)

proc record {args} {
  puts $::results [join $args " "]
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# timing as the flow's final report sees it
# A level that is timed in OpenSTA one corner a session (slack.tcl) passes no SPEF here.
if {[info exists ::env(CHECK_SPEF)]} {
  if {[catch {read_sdc $::env(CHECK_FINAL_SDC)} message]} {
    record sdc error [string map {\n { }} $message]
  }
  foreach corner [sta::corners] {
    if {[catch {read_spef -corner [$corner name] $::env(CHECK_SPEF)} message]} {
      record spef error [$corner name] [string map {\n { }} $message]
    }
  }
  record time_unit [sta::unit_scale time]

  set paths [open $out/paths.txt w]
  foreach corner [sta::corners] {
    set name [$corner name]
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -corner $name -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
      }
      set worst [lindex [find_timing_paths -path_delay $delay -corner $name -sort_by_slack] 0]
      if {$worst eq ""} {
        record slack $name $kind none
      } else {
        record slack $name $kind [get_property $worst slack] [llength $ends] $total
        with_output_to_variable report [list report_checks -path_delay $delay -corner $name -digits 1]
        puts $paths $report
      }
    }
  }
  close $paths
}

# standard cells
if {[catch {check_placement -verbose -report_file_name $out/placement.txt} message]} {
  record placement error [string map {\n { }} $message]
} else {
  record placement checked
}

# macros against the core, the rows, each other and the routing tracks
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
record macros [llength $macros]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set rows 0
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $box]} {
      incr rows
    }
  }
  set neighbours 0
  foreach other $macros {
    if {$other ne $inst && [overlap [$other getBBox] $box]} {
      incr neighbours
    }
  }

  # A pin is on track when its centre line lies on a track of its layer.
  set pins 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      incr pins
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        incr off_track
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
        incr off_track
      }
    }
  }
  record macro [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient] \
    inside $inside rows $rows overlaps $neighbours pins $pins off_track $off_track
}

# supply pins of every instance
set supply_pins 0
set unconnected 0
set mismatched 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[incr unconnected] <= 20} {
        record supply_open [$inst getName] [[$iterm getMTerm] getName]
      }
    } elseif {[$net getSigType] ne $type} {
      if {[incr mismatched] <= 20} {
        record supply_mismatch [$inst getName] [[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
}
record supply_pins $supply_pins unconnected $unconnected mismatched $mismatched

# supply grids
# The top's supplies have no ports, because they enter from the bumps, so only the
# shapes are checked there.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  record supply_net $name wires [llength [$net getSWires]] ports [llength [$net getBTerms]]
  set options {}
  if {![llength [$net getBTerms]]} {
    set options -dont_require_terminals
  }
  if {[catch {check_power_grid -net $name -error_file $out/grid_$name.txt {*}$options} message]} {
    record grid $name error [string map {\n { }} $message]
  } else {
    record grid $name connected
  }
}

# signal nets with two or more pins and no wire
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL" && [incr unrouted] <= 20} {
    record unrouted [$net getName]
  }
}
record signal_nets $signal_nets unrouted $unrouted

# Extraction stops on metal that misses a pin or touches another net, so it finds the opens.
if {[catch {extract_parasitics -ext_model_file $::env(CHECK_EXTRACTION_RULES)} message]} {
  record extraction error [string map {\n { }} $message]
} else {
  record extraction clean
}

# design rules of the filled layout
if {[catch {drt::check_drc -output_file $out/drc.txt} message]} {
  record drc error [string map {\n { }} $message]
} else {
  record drc drc.txt
}

record end
close $results
