# Isolation clamps kept as the RTL built them
# Repair would otherwise merge clamp cells into wider gates and buffer engine outputs ahead of
# them, and the clamp netlist check would fail. Each engine output net, its clamp cells, the
# clamp-enable OR cell and the cells from the clamp flop to that OR are set dont_touch here,
# before the floorplan's first repair. The enable nets stay free, so that repair can buffer them.
set block [ord::get_db_block]

proc single_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# engine outputs and their clamps
set output_nets 0
set clamps {}
foreach engine [$block getInsts] {
  if {![[$engine getMaster] isBlock]} continue
  foreach iterm [$engine getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 1
    incr output_nets
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set clamp [$load getInst]
      if {![string match *u_clamp_* [$clamp getName]]} {
        error "clamps.tcl: [$engine getName]/[[$iterm getMTerm] getName] reaches [$clamp getName], which is no clamp"
      }
      dict set clamps $clamp 1
    }
    if {[llength [$net getBTerms]]} {
      error "clamps.tcl: [$engine getName]/[[$iterm getMTerm] getName] reaches a port without a clamp"
    }
  }
}

# clamp enables
# Each clamp's other input comes from its station's OR of the clamp flop and test_mode, behind
# buffers and inverters. The inverter and any buffer between the flop and the OR are kept too.
set gates {}
set flops {}
set kept {}
dict for {clamp unused} $clamps {
  $clamp setDoNotTouch 1
  foreach iterm [$clamp getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[$net isDoNotTouch]} continue
    set gate [single_driver $net]
    while {$gate ne "NULL" && [regexp {^(BUF|INV)} [[$gate getMaster] getName]]} {
      set gate [single_driver [[$gate findITerm A] getNet]]
    }
    if {$gate eq "NULL" || ![string match *u_clamp_gate* [$gate getName]]} {
      error "clamps.tcl: the enable of [$clamp getName] comes from no clamp gate"
    }
    dict set gates $gate 1
  }
}
dict for {gate unused} $gates {
  $gate setDoNotTouch 1
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [single_driver [$iterm getNet]]
    while {$cell ne "NULL" && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      $cell setDoNotTouch 1
      dict set kept $cell 1
      set cell [single_driver [[$cell findITerm A] getNet]]
    }
    if {$cell ne "NULL" && [string match *clamp_q* [$cell getName]]} {
      $cell setDoNotTouch 1
      dict set flops $cell 1
    }
  }
}

# scan_out gates
# The AND gates in front of the scan outputs, and the nets on both sides of each, are kept until
# the scan stitch has found them, so that no repair buffers a gate's tie, clamp or port before
# then. The stitch frees the nets again.
set scan_gates 0
foreach inst [$block getInsts] {
  if {![string match *u_scan_gate* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach pin {A Y} {
    [[$inst findITerm $pin] getNet] setDoNotTouch 1
  }
  incr scan_gates
}

puts "clamps.tcl: [dict size $clamps] clamp cells on $output_nets engine output nets,\
  [dict size $gates] clamp gates, [dict size $flops] clamp flops, [dict size $kept] cells between flop and gate,\
  $scan_gates scan_out gates"
if {[dict size $gates] != [dict size $flops]} {
  error "clamps.tcl: [dict size $gates] clamp gates but [dict size $flops] clamp flops"
}
