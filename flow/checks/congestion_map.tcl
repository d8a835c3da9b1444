# Global-route congestion of a stage's database, gcell by gcell and layer by layer
# CHECK_LAYOUT names the database and CHECK_OUT the folder of the tables. With CHECK_ROUTE = 1 the
# session first routes the database as the flow's global route does; without it, it reads the map
# that the database keeps from the last route of its stage. CHECK_STRIP_LAYERS and
# CHECK_ADJUSTMENT serve the reserve trials (see below).
define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(CHECK_OUT)
file mkdir $out

# supply straps taken off
# The trials of the reserve route a copy without the grid's shapes on some layers, to read the
# capacity that the straps take. Vias that land on such a layer go with them.
set strip_layers [expr {[info exists ::env(CHECK_STRIP_LAYERS)] ? $::env(CHECK_STRIP_LAYERS) : {}}]
if {[llength $strip_layers]} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in $strip_layers} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  puts "congestion_map.tcl: $removed supply shapes removed on $strip_layers"
  if {!$removed} {
    error "congestion_map.tcl: no supply shape on $strip_layers"
  }
}

# the flow's global route
if {[info exists ::env(CHECK_ROUTE)] && $::env(CHECK_ROUTE)} {
  read_sdc $::env(CHECK_SDC)
  source $::env(CHECK_SET_RC)
  source $::env(CHECK_GRT_LAYERS)
  if {[info exists ::env(CHECK_ADJUSTMENT)]} {
    foreach {layers value} $::env(CHECK_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layers $value
    }
  }
  pin_access
  global_route -congestion_report_file $out/congestion.rpt {*}$::env(CHECK_GRT_ARGS)
}

# map per layer
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_map.tcl: $::env(CHECK_LAYOUT) holds no global-route map"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set layers_out [open $out/layers.tsv w]
set hot_out [open $out/gcells.tsv w]
puts $layers_out [join {layer direction capacity usage over_gcells over_tracks} \t]
puts $hot_out [join {layer direction x0 y0 x1 y1 capacity usage} \t]
set hot [dict create]
set full_layers [expr {[info exists ::env(CHECK_FULL_LAYERS)] ? $::env(CHECK_FULL_LAYERS) : {}}]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set full_out {}
  if {$name in $full_layers} {
    set full_out [open $out/full_$name.tsv w]
    puts $full_out [join {x0 y0 capacity usage} \t]
  }
  set direction [string tolower [$layer getDirection]]
  set capacity 0.0
  set usage 0.0
  set over 0
  set tracks 0.0
  for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
    for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
      set cap [$grid getCapacity $layer $x $y]
      set use [$grid getUsage $layer $x $y]
      if {$full_out ne ""} {
        puts $full_out [join [list [format %.3f [expr {double([lindex $grid_x $x]) / $dbu}]] \
          [format %.3f [expr {double([lindex $grid_y $y]) / $dbu}]] [format %g $cap] [format %g $use]] \t]
      }
      set capacity [expr {$capacity + $cap}]
      set usage [expr {$usage + $use}]
      if {$cap == 0 && $use == 0} continue
      if {$use > $cap} {
        incr over
        set tracks [expr {$tracks + $use - $cap}]
        dict set hot $name,$x,$y 1
        puts $hot_out [join [list $name $direction \
          [format %.3f [expr {double([lindex $grid_x $x]) / $dbu}]] \
          [format %.3f [expr {double([lindex $grid_y $y]) / $dbu}]] \
          [format %.3f [expr {double([lindex $grid_x [expr {$x + 1}]]) / $dbu}]] \
          [format %.3f [expr {double([lindex $grid_y [expr {$y + 1}]]) / $dbu}]] \
          [format %g $cap] [format %g $use]] \t]
      }
    }
  }
  if {$full_out ne ""} {
    close $full_out
  }
  if {$capacity == 0 && $usage == 0} continue
  puts $layers_out [join [list $name $direction [format %.0f $capacity] [format %.0f $usage] $over \
    [format %.0f $tracks]] \t]
}
close $layers_out
close $hot_out

# nets on the hot gcells, from each net's guides
proc gcell_index {grid value} {
  set low 0
  set high [expr {[llength $grid] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $grid $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}
set nets_out [open $out/nets.tsv w]
puts $nets_out [join {layer x0 y0 net} \t]
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guides
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set x_first [gcell_index $grid_x [$box xMin]]
    set x_last [gcell_index $grid_x [expr {[$box xMax] - 1}]]
    set y_first [gcell_index $grid_y [$box yMin]]
    set y_last [gcell_index $grid_y [expr {[$box yMax] - 1}]]
    for {set x $x_first} {$x <= $x_last} {incr x} {
      for {set y $y_first} {$y <= $y_last} {incr y} {
        if {[dict exists $hot $layer,$x,$y]} {
          puts $nets_out [join [list $layer [format %.3f [expr {double([lindex $grid_x $x]) / $dbu}]] \
            [format %.3f [expr {double([lindex $grid_y $y]) / $dbu}]] [$net getName]] \t]
        }
      }
    }
  }
}
close $nets_out
if {!$guides} {
  error "congestion_map.tcl: $::env(CHECK_LAYOUT) holds no route guides"
}
puts "congestion_map.tcl: [dict size $hot] gcells over capacity, $guides guides read"
