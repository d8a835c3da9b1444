# Static IR drop of one level at 1.25 times the workload's power, and at the top the chain of both levels

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set factor $::env(IR_FACTOR)
set share [expr {$factor * $::env(IR_SHARE)}]
if {$level ni {engine top}} {
  error "ir_check.tcl: unknown level $level"
}
file mkdir $out

proc fail {message} {
  error "ir_check.tcl: $message"
}

# Power tables are the sign-off power reports (power/instances.tsv), one row an instance, in watts.
proc read_power {path} {
  set file [open $path]
  if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$path is not a power table"
  }
  set power [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "cannot read \"$line\" in $path"
    }
    dict set power [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
  }
  close $file
  if {[dict size $power] == 0} {
    fail "$path has no rows"
  }
  return $power
}

# Every instance's power goes through here, so that each supply net's total can later be held
# against the total that the tool reports. Without Liberty the tool reports the power that was
# set but draws no current, so a master that draws power must have a Liberty view.
proc draw {inst watts} {
  global factor drawn viewed
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$factor * $watts}]
  if {$watts == 0} {
    return
  }
  set master [[$inst getMaster] getName]
  if {![info exists viewed($master)]} {
    if {[sta::find_liberty_cell $master] eq "NULL"} {
      fail "$master draws power but has no Liberty view"
    }
    set viewed($master) 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      set name [$net getName]
      if {![info exists drawn($name)]} {
        set drawn($name) 0.0
      }
      set drawn($name) [expr {$drawn($name) + $factor * $watts}]
    }
  }
}

# design
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance. Sign-off takes 0.01 kohm/um for both.
source $::env(IR_RC)
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

# SRAM power
# Each SRAM draws 2.0 mW above its Liberty power, which is typical only.
set sram_master $::env(IR_SRAM_MASTER)
set sram_w [expr {$::env(IR_SRAM_MW) / 1000.0}]

# engine power at the top
# Each engine draws its own sign-off run's workload power, spread over its supply pins.
set engine_master $::env(IR_ENGINE_MASTER)
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines $inst
  }
}
set engine_w 0.0
set engine_srams 0
if {$level eq "top"} {
  if {[llength $engines] == 0} {
    fail "no instance of $engine_master in $::env(IR_DEF)"
  }
  dict for {name row} [read_power $::env(IR_ENGINE_POWER)] {
    lassign $row master watts
    set engine_w [expr {$engine_w + $watts}]
    if {$master eq $sram_master} {
      incr engine_srams
    }
  }
  if {$engine_srams == 0} {
    fail "no $sram_master in $::env(IR_ENGINE_POWER)"
  }
  set engine_w [expr {$engine_w + $engine_srams * $sram_w}]
  foreach inst $engines {
    draw $inst $engine_w
  }
}
set engine_names [lmap inst $engines {$inst getName}]

# cell power
# Every other instance takes its own row of the workload's power table. At the top, rows of
# cells inside an engine are left out, since the engine's own run gives its power.
set cell_w 0.0
set srams 0
set estimate ""
if {$::env(IR_POWER) ne ""} {
  set power [read_power $::env(IR_POWER)]
  foreach name $engine_names {
    dict unset power $name
  }
  foreach inst [$block getInsts] {
    if {[$inst getName] in $engine_names} continue
    set name [string map {\\ {} / .} [$inst getName]]
    if {![dict exists $power $name]} {
      fail "$name has no row in $::env(IR_POWER), which may be the power of another layout"
    }
    lassign [dict get $power $name] master watts
    dict unset power $name
    if {$master eq $sram_master} {
      set watts [expr {$watts + $sram_w}]
      incr srams
    }
    set cell_w [expr {$cell_w + $watts}]
    draw $inst $watts
  }
  set stray [lsearch -all -inline -not -regexp [dict keys $power] "^([join $engine_names |])\\."]
  if {[llength $stray] > 0} {
    fail "[llength $stray] rows of $::env(IR_POWER) name no instance of the layout, first [lindex $stray 0]"
  }
} else {
  # Without the workload's power the cells are timed at a fixed toggle rate, with wires
  # estimated from placement.
  set toggle $::env(IR_TOGGLE)
  set estimate "own cells at a fixed toggle rate of $toggle, wires from placement estimates"
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set_power_activity -global -activity $toggle -duty 0.5
  set_power_activity -input -activity $toggle -duty 0.5
  set corner [sta::cmd_corner]
  foreach inst [$block getInsts] {
    if {[$inst getName] in $engine_names} continue
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
    if {[[$inst getMaster] getName] eq $sram_master} {
      set watts [expr {$watts + $sram_w}]
      incr srams
    }
    set cell_w [expr {$cell_w + $watts}]
    draw $inst $watts
  }
}
if {$level eq "engine" && $srams == 0} {
  fail "no $sram_master in $::env(IR_DEF)"
}
set level_w [expr {$cell_w + [llength $engines] * $engine_w}]

# sources
# An engine is fed over its supply pins on their top layer, as the top feeds it. Each pin shape
# is covered by squares of its own width.
proc pin_sources {net layer_name} {
  set points {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        set x0 [expr {[$box xMin] / 1000.0}]
        set y0 [expr {[$box yMin] / 1000.0}]
        set x1 [expr {[$box xMax] / 1000.0}]
        set y1 [expr {[$box yMax] / 1000.0}]
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        set steps [expr {int(ceil(max($x1 - $x0, $y1 - $y0) / $size))}]
        for {set i 0} {$i < $steps} {incr i} {
          set along [expr {($i + 0.5) / $steps}]
          if {$x1 - $x0 > $y1 - $y0} {
            lappend points [list [expr {$x0 + $along * ($x1 - $x0)}] [expr {($y0 + $y1) / 2}] $size]
          } else {
            lappend points [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $along * ($y1 - $y0)}] $size]
          }
        }
      }
    }
  }
  return $points
}

# At the top each bump feeds its net at the points that sign-off takes, each a square as wide
# as the strap under it. A point that is off its net's straps stops the check.
proc bump_sources {path} {
  set sources [dict create]
  set net ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || $line eq {[power.sources]}} continue
    if {$net eq "" && [regexp {^(\w+) = \[$} $line -> net]} continue
    if {$net ne "" && $line eq "\]"} {
      set net ""
      continue
    }
    if {$net ne "" && [regexp {^\["(\w+)", *([-0-9.]+), *([-0-9.]+)\],?$} $line -> layer x y]} {
      dict lappend sources $net [list $layer $x $y]
      continue
    }
    fail "cannot read \"$line\" in $path"
  }
  close $file
  return $sources
}

# The tool feeds a grid on its top layer, so a source on any other layer stops the check too.
proc strap_sources {net points} {
  set top 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      dict lappend straps [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getRoutingLevel] > $top} {
        set top [$layer getRoutingLevel]
        set top_name [$layer getName]
      }
    }
  }
  if {$top == 0} {
    fail "[$net getName] has no straps"
  }
  set result {}
  foreach point $points {
    lassign $point layer_name x y
    if {$layer_name ne $top_name} {
      fail "the source at ($x, $y) is on $layer_name, not on [$net getName]'s top layer $top_name"
    }
    set size ""
    foreach strap [dict get $straps $layer_name] {
      lassign $strap x0 y0 x1 y1
      if {$x * 1000 >= $x0 && $x * 1000 <= $x1 && $y * 1000 >= $y0 && $y * 1000 <= $y1} {
        set size [expr {min($x1 - $x0, $y1 - $y0) / 1000.0}]
        break
      }
    }
    if {$size eq ""} {
      fail "the source at ($x, $y) on $layer_name lies on no [$net getName] strap"
    }
    lappend result [list $x $y $size]
  }
  return $result
}

if {$level eq "engine"} {
  set nets {VDD VSS}
  foreach net_name $nets {
    dict set feeds $net_name [pin_sources [$block findNet $net_name] $::env(IR_PIN_LAYER)]
  }
} else {
  set nets {VDD VDDS VSS}
  set bumps [bump_sources $::env(IR_SOURCES)]
  foreach net_name $nets {
    if {![dict exists $bumps $net_name]} {
      fail "$::env(IR_SOURCES) has no sources for $net_name"
    }
    dict set feeds $net_name [strap_sources [$block findNet $net_name] [dict get $bumps $net_name]]
  }
}

# analysis
# The drop of a net is the larger of the tool's worst case and the worst voltage at an
# instance pin. A ground net's drop is its rise above 0 V.
set results {}
foreach net_name $nets {
  set net [$block findNet $net_name]
  set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
  set points [dict get $feeds $net_name]
  if {[llength $points] == 0} {
    fail "no sources for $net_name"
  }
  set vsrc [open $out/$net_name.vsrc w]
  foreach point $points {
    puts $vsrc [format "%.4f,%.4f,%.4f,%.3f" {*}$point $volts]
  }
  close $vsrc

  file delete $out/$net_name.errors
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set report ""
  set stopped [catch {
    with_output_to_variable report {
      analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv \
        -error_file $out/$net_name.errors
    }
  } message]
  puts $report
  if {[file exists $out/$net_name.errors] && [file size $out/$net_name.errors] > 0} {
    set file [open $out/$net_name.errors]
    set faults [regexp -all -line {^violation type} [read $file]]
    close $file
    fail "$net_name has $faults unconnected parts, listed in $out/$net_name.errors"
  }
  if {$stopped} {
    fail "the grid analysis of $net_name stopped with $message"
  }
  if {![regexp -line {^Total power\s*:\s*(\S+) W$} $report -> reported_w]
      || ![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V$} $report -> reported_drop]} {
    fail "no IR report for $net_name"
  }
  set expected_w [expr {[info exists drawn($net_name)] ? $drawn($net_name) : 0.0}]
  if {abs($reported_w - $expected_w) > 0.01 * $expected_w} {
    fail [format "the tool takes %.2f mW on %s, not the %.2f mW set" [expr {1e3 * $reported_w}] $net_name [expr {1e3 * $expected_w}]]
  }

  set file [open $out/$net_name.voltage.csv]
  if {[gets $file] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$out/$net_name.voltage.csv is not a voltage table"
  }
  set drop 0.0
  set pins 0
  set worst "-"
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set here [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $here]} {
      fail "cannot read \"$line\" in $out/$net_name.voltage.csv"
    }
    set here [expr {abs($volts - $here)}]
    incr pins
    if {$here > $drop} {
      set drop $here
      set worst [format "%s (%.2f, %.2f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $file
  if {$pins == 0} {
    fail "no instance pin on $net_name"
  }
  set drop [expr {max($drop, $reported_drop)}]
  lappend results [list $net_name [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $pins [llength $points] $worst]
}

# report
set summary [open $out/summary.txt w]
set table [open $out/drops.tsv w]
set misses 0
if {$level eq "engine"} {
  puts $summary [format "engine at %.2f times the workload's power: %.2f mW, with %.1f mW added to each of its %d SRAMs before scaling" \
    $factor [expr {1e3 * $factor * $cell_w}] [expr {1e3 * $sram_w}] $srams]
} else {
  puts $summary [format "top at %.2f times the workload's power: own cells %.2f mW, %d engines at %.2f mW (%.1f mW added to each of %d SRAMs before scaling), total %.2f mW" \
    $factor [expr {1e3 * $factor * $cell_w}] [llength $engines] [expr {1e3 * $factor * $engine_w}] [expr {1e3 * $sram_w}] \
    $engine_srams [expr {1e3 * $factor * $level_w}]]
}
puts $summary [format "%-6s %-5s %8s %8s %7s %6s %7s  %s" level net drop_mV drop_pct limit pins sources worst]
foreach result $results {
  lassign $result net_name millivolts percent pins sources worst
  set verdict [expr {$percent <= $share ? "within" : "OVER"}]
  if {$verdict ne "within"} {
    incr misses
  }
  puts $summary [format "%-6s %-5s %8.3f %8.4f %7.4f %6d %7d  %s %s" $level $net_name $millivolts $percent $share $pins $sources $worst $verdict]
  puts $table [join [list $level $net_name $millivolts $percent $share] \t]
}
close $table

# chain
# The drops of the two levels add. An engine's VDD is VDDS at the top, and the top's VDD feeds
# no engine, so it carries the top's drop alone.
if {$level eq "top"} {
  set limit $::env(IR_LIMIT)
  set engine_drops [dict create]
  set file [open $::env(IR_ENGINE_DROPS)]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    lassign $fields row_level net_name millivolts percent row_limit
    if {[llength $fields] != 5 || $row_level ne "engine" || ![string is double -strict $percent] || ![string is double -strict $row_limit]} {
      fail "cannot read \"$line\" in $::env(IR_ENGINE_DROPS)"
    }
    dict set engine_drops $net_name [list $millivolts $percent]
    set verdict [expr {$percent <= $row_limit ? "within" : "OVER"}]
    if {$verdict ne "within"} {
      incr misses
    }
    puts $summary [format "%-6s %-5s %8.3f %8.4f %7.4f %6s %7s  %s" engine $net_name $millivolts $percent $row_limit - - $verdict]
  }
  close $file
  foreach {top_net engine_net} {VDD {} VDDS VDD VSS VSS} {
    lassign [lsearch -inline -index 0 $results $top_net] - millivolts percent
    set inner {0.0 0.0}
    if {$engine_net ne ""} {
      if {![dict exists $engine_drops $engine_net]} {
        fail "$::env(IR_ENGINE_DROPS) has no drop for $engine_net"
      }
      set inner [dict get $engine_drops $engine_net]
    }
    set total_mv [expr {$millivolts + [lindex $inner 0]}]
    set total [expr {$percent + [lindex $inner 1]}]
    set verdict [expr {$total <= $limit ? "within" : "OVER"}]
    if {$verdict ne "within"} {
      incr misses
    }
    puts $summary [format "%-6s %-5s %8.3f %8.4f %7.4f %6s %7s  top %.4f + engine %.4f %s" chain $top_net $total_mv $total $limit - - \
      $percent [lindex $inner 1] $verdict]
  }
}
if {$estimate ne ""} {
  puts $summary "estimate: $estimate"
}
puts $summary "estimate: SRAM power from the typical-only $sram_master Liberty"
close $summary

set file [open $out/summary.txt]
puts [read $file]
close $file
if {$misses > 0} {
  fail "$misses drops over their limits"
}
