# Core clock latency at each level of the tree, by corner
# Works in a layout session and in a timing session alike. The caller sets clock_levels(report),
# the file written, and clock_levels(engine_views), a dict from corner name (or * for any) to
# the engine's Liberty view of that corner, whose clock tree paths give the engines' insertion
# delay.

proc clock_levels_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# The layout session lists its scenes as objects, OpenSTA by name.
proc clock_levels_scenes {} {
  lmap scene [sta::scenes] { expr {[catch {$scene name} name] ? $scene : $name} }
}

proc clock_levels_insertion {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set times {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> time]} {
      error "clock_levels.tcl: no ${kind}_clock_tree_path in $view"
    }
    lappend times $time
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc clock_levels_stats {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# tree by depth
# Each clock buffer and inverter is placed at its depth below the clk port. Registers, engines
# and clock gates end the walk.
set depth 0
set frontier [get_nets clk]
set levels {}
set sinks {}
set engine_pins {}
while {[llength $frontier] && $depth < 40} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [$pin instance]
      set ref [get_property $cell ref_name]
      if {$ref eq "fec_engine"} {
        lappend engine_pins $pin
      } elseif {[regexp {^(BUF|INV|HB)} $ref]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        dict lappend levels [expr {$depth + 1}] $output
        lappend next [get_nets -of_objects $output]
      } else {
        lappend sinks $pin
      }
    }
  }
  set frontier $next
  incr depth
}

# port registers of the two streams
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set port_names {}
foreach cell [concat [get_fanout -from $stream_inputs -endpoints_only -only_cells] \
    [get_fanin -to $stream_outputs -startpoints_only -only_cells]] {
  dict set port_names [get_full_name $cell] 1
}

set out [open $clock_levels(report) w]
foreach scene [clock_levels_scenes] {
  puts $out "corner $scene"
  puts $out [format "%-6s %6s  %-28s %9s %9s %9s" level cells names min mean max]
  dict for {level pins} $levels {
    set times [lmap pin $pins { clock_levels_arrival $pin $scene }]
    set names [lsort -unique [lmap pin $pins { regsub -all {[0-9]+} [get_full_name [$pin instance]] N }]]
    lassign [clock_levels_stats [lmap time $times { if {$time eq ""} continue; set time }]] count low mean high
    set label [join [lrange $names 0 1] ,][expr {[llength $names] > 2 ? ",..." : ""}]
    puts $out [format "%-6s %6d  %-28s %9.1f %9.1f %9.1f" $level [llength $pins] [string range $label 0 27] $low $mean $high]
  }

  set all {}
  set ports {}
  foreach pin $sinks {
    set time [clock_levels_arrival $pin $scene]
    if {$time eq ""} continue
    lappend all $time
    if {[dict exists $port_names [get_full_name [$pin instance]]]} {
      lappend ports $time
    }
  }
  lassign [clock_levels_stats $all] count low mean high
  puts $out [format "registers       %6d  min %7.1f  mean %7.1f  max %7.1f" $count $low $mean $high]
  set all_mean $mean
  lassign [clock_levels_stats $ports] count low mean high
  set spread [tcl::mathfunc::max {*}[lmap time $ports { expr {abs($time - $mean)} }]]
  set from_all [tcl::mathfunc::max {*}[lmap time $ports { expr {abs($time - $all_mean)} }]]
  puts $out [format "port registers  %6d  min %7.1f  mean %7.1f  max %7.1f  from their mean %5.1f  from all registers' mean %5.1f" \
    $count $low $mean $high $spread $from_all]

  set view [expr {[dict exists $clock_levels(engine_views) $scene] ? $scene : "*"}]
  set insertion [clock_levels_insertion [dict get $clock_levels(engine_views) $view]]
  foreach pin $engine_pins {
    set time [clock_levels_arrival $pin $scene]
    puts $out [format "engine pin %-12s at %7.1f, registers at %7.1f (insertion %.1f), %+6.1f from the top's mean" \
      [get_full_name [$pin instance]] $time [expr {$time + $insertion}] $insertion [expr {$time + $insertion - $all_mean}]]
  }
  puts $out ""
}
close $out
