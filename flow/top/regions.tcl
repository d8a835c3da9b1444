# Placement regions and keep-outs that floorplan.py derived: each station under its engine,
# the end units at the spine's ends, nothing in the engine band
source $::env(TOP_FLOORPLAN_DATA)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# named members
set region_of {}
foreach entry $top_regions {
  lassign $entry name boxes patterns
  set found 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $inst_name]} {
        dict set region_of $inst $name
        incr found
        break
      }
    }
  }
  if {!$found} {
    error "regions.tcl: no instance for region $name ($patterns)"
  }
}

# Synthesis names only registers and kit cells. The placer keeps every cell outside a region
# that is not one of its members, so each unnamed cell joins the region that most of its
# neighbours belong to. Nets of at most 32 pins vote first, so that clock, reset and test nets
# pull nothing; a cell that only wide nets reach is settled by those afterwards.
proc neighbour_map {block limit} {
  set neighbours {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set insts [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $insts] > $limit} continue
    foreach inst $insts {
      dict lappend neighbours $inst {*}$insts
    }
  }
  return $neighbours
}

proc join_regions {free neighbours} {
  upvar region_of region_of
  for {set pass 1} {[llength $free] && $pass <= 40} {incr pass} {
    set joined {}
    set left {}
    foreach inst $free {
      set votes {}
      if {[dict exists $neighbours $inst]} {
        foreach other [dict get $neighbours $inst] {
          if {[dict exists $region_of $other]} {
            dict incr votes [dict get $region_of $other]
          }
        }
      }
      if {[dict size $votes]} {
        lappend joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      } else {
        lappend left $inst
      }
    }
    if {![llength $joined]} break
    dict for {inst name} $joined {
      dict set region_of $inst $name
    }
    set free $left
  }
  return $free
}

set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
  if {![dict exists $region_of $inst]} {
    lappend free $inst
  }
}
set free [join_regions $free [neighbour_map $block 32]]
set free [join_regions $free [neighbour_map $block 1000000]]

# Cells that reach only ports, such as the tie cells of unstitched scan outputs, join the end
# of their port's edge.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set left {}
foreach inst $free {
  set side ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] placed x y
      set side [expr {$x < $middle ? "west" : "east"}]
    }
  }
  if {$side eq ""} {
    lappend left $inst
  } else {
    dict set region_of $inst $side
  }
}
set free $left
if {[llength $free]} {
  error "regions.tcl: [llength $free] cells reach no region, such as [[lindex $free 0] getName]"
}

# scan_out gates
# The gates join no region, whatever their chains voted, because after global placement they
# go beside their port buffers at the east end (scan_gates.tcl).
dict for {inst name} $region_of {
  if {[string match u_scan_gate.* [$inst getName]]} {
    dict unset region_of $inst
  }
}

# regions and groups
# Each box stops short of the spine's top, which leaves a strip under the engine pins, and the
# channels, for the buffers that repair and the clock tree add later in no region.
foreach entry $top_regions {
  lassign $entry name boxes patterns
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}
dict for {inst name} $region_of {
  [dict get $groups $name] addInst $inst
}
foreach entry $top_regions {
  set name [lindex $entry 0]
  puts "region $name: [llength [[dict get $groups $name] getInsts]] instances"
}

# keep-outs
# Rows in the engine band are taken out before the taps go in, so that no cell, tap or buffer is
# placed there.
foreach box $top_blockages {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] > $y0 && [$bounds yMin] < $y1 && [$bounds xMax] > $x0 && [$bounds xMin] < $x1} {
      odb::dbRow_destroy $row
    }
  }
}
