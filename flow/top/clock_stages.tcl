# Clock trunk stage study on a scratch copy of the top's floorplan
# Test chains of seven repeaters stand in the spine, one option each. The middle stages (3 to
# 5) see a settled input slew, and a stage runs from one buffer's input to the next one's.

proc cs_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# options
# Stage lengths in um and drivers. Every LVT driver runs every length with each rule, and the
# RVT one runs three lengths with today's rule only.
set ::cs_lengths {120 60 200 160 140 90}
set ::cs_rvt_lengths {120 160 90}
set ::cs_drivers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::cs_rvt_driver BUFx12f_ASAP7_75t_R
# Wire rules, as create_ndr's -width and -spacing. The wAsB rules take multiples of each
# layer's own width and spacing (M6 and M7: 0.032 and 0.032 um), the form today's trunk uses
# (clock_trunk.tcl); w1s1 is the default rule, so it gets none. The router writes M6 wires
# of 2, 3 or 4 times the width at the least width (DRT-9973), because M6's and M7's table of
# widths (LEF58_WIDTHTABLE) holds only 0.032, 0.16, 0.288, 0.416 and 0.544 um, so the tNsM
# rules give M6 and M7 a width from that table, N times the least, with M times the spacing
# (0.072 um is the least spacing beside a wide wire), and keep M2 to M5 at their own; t1s4 keeps
# M6's and M7's own width with four times their spacing.
set ::cs_rules {
  w1s1 {}
  w2s4 {*2 *4}
  w3s3 {*3 *3}
  w4s4 {*4 *4}
  t5s2 {{M1:M5 *1 M6:M7 0.16} {M1:M5 *1 M6:M7 0.072}}
  t5s5 {{M1:M5 *1 M6:M7 0.16} {M1:M5 *1 M6:M7 0.16}}
  t9s3 {{M1:M5 *1 M6:M7 0.288} {M1:M5 *1 M6:M7 0.096}}
  t1s4 {{M1:M5 *1 M6:M7 0.032} {M1:M5 *1 M6:M7 0.128}}
}
set ::cs_stages 7
set ::cs_measured {3 4 5}

proc cs_short {master} {
  regsub {^BUF(x[0-9a-z]+)_ASAP7_75t_(.)$} $master {\1_\2} short
  return $short
}

proc cs_read_design {def} {
  foreach lef [cs_env CS_LEFS] {
    read_lef $lef
  }
  read_def $def
}

# chains of one rule: {name master length rule row x0}
proc cs_chain_list {rule} {
  set chains {}
  set drivers $::cs_drivers
  if {$rule eq "w2s4"} {
    lappend drivers $::cs_rvt_driver
  }
  foreach master $drivers {
    set lengths [expr {[string match *_R $master] ? $::cs_rvt_lengths : $::cs_lengths}]
    foreach length $lengths {
      lappend chains [list cs_[cs_short $master]_${length}_$rule $master $length $rule]
    }
  }
  return $chains
}

# Slots: two rows in each 5.4 um bay between the M6 straps of the spine's grid, one at the
# clock row's place in its bay (y = spine top - 3 um and every 5.4 um below) and one 0.9 um
# under the next strap pair, about 3 um apart. The first slot is the clock row itself.
proc cs_slots {block strip_y} {
  set dbu [$block getDbUnitsPerMicron]
  set rows [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} [$block getRows]]
  set index -1
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] <= $strip_y * $dbu && [$box yMax] > $strip_y * $dbu} {
      set index [lsearch -exact $rows $row]
    }
  }
  if {$index < 0} {
    error "clock_stages.tcl: no row at y = $strip_y um"
  }
  set slots {}
  for {set a $index; set b [expr {$index + 11}]} {$a >= 0} {incr a -20; incr b -20} {
    lappend slots [lindex $rows $a]
    if {$b < [llength $rows] && $b >= 0} {
      lappend slots [lindex $rows $b]
    }
  }
  return $slots
}

proc cs_build {} {
  cs_read_design [cs_env CS_DEF_IN]
  source [cs_env TOP_FLOORPLAN_DATA]
  set rule [cs_env CS_RULE]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # The engines, the grid and the rows stay; every standard cell and signal net goes.
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
      incr cells
    }
  }
  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      odb::dbNet_destroy $net
      incr nets
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} {
      odb::dbBTerm_destroy $bterm
    }
  }
  puts "clock_stages.tcl: removed $cells standard cells and $nets nets, [llength [$block getInsts]] engines stay"

  set ndr ""
  if {[dict get $::cs_rules $rule] ne ""} {
    lassign [dict get $::cs_rules $rule] width spacing
    create_ndr -name $rule -width $width -spacing $spacing
    set ndr $rule
  }

  set strip_y [expr {[lindex $top_spine 3] - 3.0}]
  set slots [cs_slots $block $strip_y]
  set x_start [expr {[$core xMin] / double($dbu) + 1.0}]
  set x_end [expr {[$core xMax] / double($dbu) - 3.0}]
  set gap 5.0

  # Chains go into the slots first fit, longest first within each driver, so the clock row
  # holds the first driver's 120 um chain.
  set free [lrepeat [llength $slots] $x_start]
  set placed {}
  foreach chain [cs_chain_list $rule] {
    lassign $chain name master length
    set span [expr {$::cs_stages * $length}]
    set slot -1
    for {set s 0} {$s < [llength $slots]} {incr s} {
      if {[lindex $free $s] + $span <= $x_end} {
        set slot $s
        break
      }
    }
    if {$slot < 0} {
      error "clock_stages.tcl: no room for $name"
    }
    set x0 [lindex $free $slot]
    lset free $slot [expr {$x0 + $span + $gap}]
    set row [lindex $slots $slot]
    set site_width [[$row getSite] getWidth]
    set mobj [[ord::get_db] findMaster $master]
    set input NULL
    for {set i 0} {$i <= $::cs_stages} {incr i} {
      set x [expr {$x0 + $i * $length}]
      set inst [odb::dbInst_create $block $mobj ${name}_b$i]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {round($x * $dbu / $site_width) * $site_width}] [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      if {$input ne "NULL"} {
        [$inst findITerm A] connect $input
      }
      if {$i < $::cs_stages} {
        set input [odb::dbNet_create $block ${name}_n[expr {$i + 1}]]
        $input setSigType CLOCK
        [$inst findITerm Y] connect $input
        if {$ndr ne ""} {
          assign_ndr -ndr $ndr -net [$input getName]
        }
      }
    }
    set y [expr {[[$row getBBox] yMin] / double($dbu)}]
    lappend placed [list $name $master $length $rule [format %.2f $y] [format %.2f $x0]]
    puts "clock_stages.tcl: $name at y [format %.2f $y] um from x [format %.1f $x0] um"
  }
  global_connect
  write_def [cs_env CS_DEF_OUT]
  set out [open [cs_env CS_CHAINS] w]
  foreach chain $placed {
    puts $out [join $chain \t]
  }
  close $out
}

# The libraries of one corner and a clock on each chain's first input
# Times are in the libraries' unit, ps for ASAP7.
proc cs_read_timing {} {
  foreach lib [cs_env CS_LIBS] {
    read_liberty $lib
  }
  source [cs_env CS_SET_RC]
  set ::cs_chains {}
  set in [open [cs_env CS_CHAINS]]
  foreach line [split [string trim [read $in]] \n] {
    lappend ::cs_chains [split $line \t]
  }
  close $in
  foreach chain $::cs_chains {
    set name [lindex $chain 0]
    create_clock -name $name -period 1000 [get_pins ${name}_b0/A]
  }
  set_propagated_clock [all_clocks]
}

# The top's clock layers: the platform's reserve, then the top's hook
proc cs_global_route {} {
  source [cs_env CS_FASTROUTE]
  source [cs_env CS_GRT_LAYERS]
  if {[llength [info commands pin_access]]} {
    pin_access
  }
  global_route -congestion_iterations 30 -verbose
}

proc cs_route {} {
  cs_read_design [cs_env CS_DEF_IN]
  cs_read_timing
  cs_global_route
  set out [cs_env CS_DEF_OUT]
  detailed_route -output_drc [file rootname $out].drc.rpt -verbose 1
  if {[llength [info commands check_antennas]]} {
    check_antennas
  }
  write_def $out
  # Wire segments by layer, and those written at the layer's own width (TAPER) where the net
  # has a rule
  set in [open $out]
  set text [read $in]
  close $in
  set counts {}
  foreach {-> layer taper} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]) (TAPER )?\( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)} $text] {
    dict incr counts "$layer[expr {$taper ne {} ? { taper} : {}}]"
  }
  puts "clock_stages.tcl: routed wire segments by layer: [join [lmap {k v} [lsort -stride 2 $counts] {format {%s %d} $k $v}] {, }]"
}

# Sum of resistors and total capacitance of each net in a SPEF file, in ohm and fF
proc cs_spef_rc {file} {
  set rc {}
  set in [open $file]
  set names {}
  set res_unit 1.0
  set cap_unit 1.0
  set net ""
  set section ""
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\*R_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set res_unit [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
    } elseif {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set cap_unit [expr {$value * [dict get {FF 1.0 PF 1e3} [string toupper $unit]]}]
    } elseif {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> key name] && $net eq "" && $section ne "net"} {
      dict set names $key [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+([0-9.eE+-]+)} $line -> key cap]} {
      set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      dict set rc $net [list 0.0 [expr {$cap * $cap_unit}]]
      set section net
    } elseif {$line eq "*RES"} {
      set section res
    } elseif {$line eq "*CAP" || $line eq "*CONN"} {
      set section [string range $line 1 end]
    } elseif {$line eq "*END"} {
      set net ""
      set section ""
    } elseif {$section eq "res" && [regexp {^[0-9]+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $line -> value]} {
      lassign [dict get $rc $net] r c
      dict set rc $net [list [expr {$r + $value * $res_unit}] $c]
    }
  }
  close $in
  return $rc
}

proc cs_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\([^)]* \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_stages.tcl: no rising arrival at $pin:\n$text"
  }
  return $late
}

proc cs_measure {} {
  set level [cs_env CS_LEVEL]
  set corner [cs_env CS_CORNER]
  cs_read_design [cs_env CS_DEF_IN]
  cs_read_timing
  set spef [cs_env CS_SPEF_OUT]
  switch $level {
    cts {
      # as clock_trunk.tcl estimates the tree at clock tree time
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement -spef_file $spef
    }
    grt {
      cs_global_route
      estimate_parasitics -global_routing -spef_file $spef
    }
    spef {
      set spef [cs_env CS_SPEF_IN]
      read_spef $spef
    }
  }
  set rc [cs_spef_rc $spef]
  set out [open [cs_env CS_RESULT].tmp w]
  foreach chain $::cs_chains {
    lassign $chain name master length rule y x0
    set times {}
    set slews {}
    for {set i 0} {$i <= $::cs_stages} {incr i} {
      set pin [get_pins ${name}_b$i/A]
      lappend times [cs_arrival $pin]
      lappend slews [get_property $pin slew_max_rise]
    }
    set stages {}
    set stage_slews {}
    set rs {}
    set cs {}
    for {set i 1} {$i <= $::cs_stages} {incr i} {
      lappend stages [format %.2f [expr {[lindex $times $i] - [lindex $times $i-1]}]]
      lappend stage_slews [format %.2f [lindex $slews $i]]
      set net ${name}_n$i
      if {[dict exists $rc $net]} {
        lassign [dict get $rc $net] r c
      } else {
        lassign {nan nan} r c
      }
      lappend rs $r
      lappend cs $c
    }
    set sum_d 0.0
    set sum_s 0.0
    set sum_r 0.0
    set sum_c 0.0
    foreach i $::cs_measured {
      set sum_d [expr {$sum_d + [lindex $stages $i-1]}]
      set sum_s [expr {$sum_s + [lindex $stage_slews $i-1]}]
      set sum_r [expr {$sum_r + [lindex $rs $i-1]}]
      set sum_c [expr {$sum_c + [lindex $cs $i-1]}]
    }
    set n [llength $::cs_measured]
    set delay [expr {$sum_d / $n}]
    puts $out [join [list $level $corner $name $master $length $rule $y \
      [format %.2f $delay] [format %.4f [expr {$delay / $length}]] [format %.2f [expr {$sum_s / $n}]] \
      [format %.1f [expr {$sum_r / $n}]] [format %.2f [expr {$sum_c / $n}]] \
      [join $stages ,] [join $stage_slews ,]] \t]
    puts "clock_stages.tcl: $level $corner $name stages [join $stages { }] ps, slews [join $stage_slews { }] ps"
  }
  close $out
  file rename -force [cs_env CS_RESULT].tmp [cs_env CS_RESULT]
  cs_table
}

# The table: one line per option and level, both corners side by side
proc cs_table {} {
  set dir [cs_env CS_RESULTS]
  set rows {}
  foreach file [lsort [glob -nocomplain -directory $dir *.tsv]] {
    set in [open $file]
    foreach line [split [string trim [read $in]] \n] {
      if {$line eq ""} continue
      lassign [split $line \t] level corner name master length rule y delay per_um slew r c
      dict set rows [list $name $level] $corner [list $delay $per_um $slew $r $c]
      dict set rows [list $name $level] info [list $master $length $rule $y]
    }
    close $in
  }
  set level_order {cts 0 grt 1 spef 2}
  set rule_order {w1s1 0 w2s4 1 w3s3 2 w4s4 3 t5s2 4 t5s5 5 t9s3 6 t1s4 7}
  set keys [lsort -command [list apply {{rows level_order rule_order a b} {
    lassign [dict get $rows $a info] ma la ra
    lassign [dict get $rows $b info] mb lb rb
    foreach {x y} [list $ma $mb [dict get $rule_order $ra] [dict get $rule_order $rb] $la $lb \
        [dict get $level_order [lindex $a 1]] [dict get $level_order [lindex $b 1]]] {
      if {$x < $y} { return -1 }
      if {$x > $y} { return 1 }
    }
    return 0
  }} $rows $level_order $rule_order] [dict keys $rows]]
  set text "Clock trunk stage study (flow/top/clock_stages.tcl, make clock-stages), written [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC\n"
  append text "Stage = buffer input to next buffer input, mean of stages [join $::cs_measured {, }] of $::cs_stages; rising edge.\n"
  append text "Levels: cts = set_wire_rc -clock -layer M5 + estimate_parasitics -placement; grt = global_route (clock M6-M7) + estimate_parasitics -global_routing;\n"
  append text "        spef = detailed route, OpenROAD extraction with rcx_patterns.rules (flow/top/extract.tcl), read_spef.\n"
  append text "y_um = bottom of the chain's row: 46.17 is the clock row (y = spine top - 3 um), the rest stand at the same place in the\n"
  append text "       other 5.4 um bays between the spine's M6 straps, or 2.97 um above it. Empty spine: no other signal wires beside the chains.\n"
  append text "Slew = at the next buffer's input. R, C = one stage's wire (sum of resistors, total net capacitance without pins) from the level's SPEF at SS.\n"
  append text "Rules: wAsB = A x width, B x spacing of every layer (M6 0.032/0.032 um); w1s1 = default rule, w2s4 = today's trunk;\n"
  append text "       tNsM = M6/M7 only, width N x 0.032 from M6's width table, spacing M x 0.032 (t5s2: 0.16/0.072, t5s5: 0.16/0.16, t9s3: 0.288/0.096, t1s4: 0.032/0.128).\n\n"
  set header [format "%-10s %4s %-5s %-5s %7s | %7s %6s %6s | %7s %6s %6s | %7s %6s" \
    driver L_um rule level y_um SS_ps ps/um slew FF_ps ps/um slew R_ohm C_fF]
  append text $header\n[string repeat - [string length $header]]\n
  set previous ""
  foreach key $keys {
    lassign [dict get $rows $key info] master length rule y
    set option "$master $rule $length"
    if {$previous ne "" && $option ne $previous} {
      append text \n
    }
    set previous $option
    set cells {}
    foreach corner {SS FF} {
      if {[dict exists $rows $key $corner]} {
        lassign [dict get $rows $key $corner] delay per_um slew r c
        lappend cells [format "%7.1f %6.3f %6.1f" $delay $per_um $slew]
      } else {
        lappend cells [format "%7s %6s %6s" - - -]
      }
    }
    if {[dict exists $rows $key SS]} {
      lassign [dict get $rows $key SS] delay per_um slew r c
      set rc [format "%7.1f %6.2f" $r $c]
    } else {
      set rc [format "%7s %6s" - -]
    }
    append text [format "%-10s %4d %-5s %-5s %7s | %s | %s | %s" \
      [cs_short $master] $length $rule [lindex $key 1] $y [lindex $cells 0] [lindex $cells 1] $rc]\n
  }
  # the least delay per um with the slew at SS under 40 ps, at each level
  append text "\nLeast SS delay per um with SS slew <= 40 ps, by level (best five):\n"
  foreach level {cts grt spef} {
    set best {}
    dict for {key corners} $rows {
      if {[lindex $key 1] ne $level || ![dict exists $corners SS]} continue
      lassign [dict get $corners SS] delay per_um slew
      if {$slew <= 40.0} {
        lassign [dict get $corners info] master length rule
        lappend best [list $per_um [format "%s %d %s %.3f ps/um (%.1f ps, slew %.1f)" [cs_short $master] $length $rule $per_um $delay $slew]]
      }
    }
    set best [lrange [lsort -real -index 0 $best] 0 4]
    append text [format "  %-5s %s\n" $level [join [lmap b $best {lindex $b 1}] "; "]]
  }
  set file [cs_env CS_TABLE]
  set out [open $file.tmp.[pid] w]
  puts -nonewline $out $text
  close $out
  file rename -force $file.tmp.[pid] $file
}

switch [cs_env CS_STEP] {
  build { cs_build }
  route { cs_route }
  measure { cs_measure }
  table { cs_table }
  default { error "clock_stages.tcl: CS_STEP must be build, route, measure or table" }
}
