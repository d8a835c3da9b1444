# Balance of the trees below the clock taps
# The flow builds each tap's tree alone, so their latencies differ with their loads. A tap whose
# tree comes early gets delay buffers ahead of it, until every tree's mean arrival at the slow
# corner lies within a few picoseconds of the latest. An engine counts with its own insertion
# delay, taken midway between the min and max clock tree paths of its view.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set view [open $::env(TOP_ENGINE_LIB)]
set text [read $view]
close $view
foreach kind {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $kind]
  if {![regexp $pattern $text -> tree($kind)]} {
    error "clock_balance.tcl: no ${kind}_clock_tree_path in $::env(TOP_ENGINE_LIB)"
  }
}
set insertion [expr {($tree(min) + $tree(max)) / 2}]

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock_balance.tcl: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Each register tap's sinks, every eighth register, and each engine tap's engine pin
set taps {clk_quarter_0 clk_quarter_1 clk_quarter_2 clk_quarter_3 clk_port_west clk_port_east}
set samples {}
set count 0
foreach pin [all_registers -clock_pins] {
  if {[incr count] % 8} continue
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} continue
  set net [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getName]
  foreach tap $taps {
    if {[string match *$tap $net]} {
      dict lappend samples $tap $pin
    }
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fec_engine" *] -filter "name == clk"] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set net [[[$inst findITerm clk] getNet] getName]
  if {![regexp {clk_engine_\d+$} $net]} {
    error "clock_balance.tcl: [get_full_name $pin] is on $net, not on an engine tap"
  }
  dict lappend samples $net $pin
}

# The engines' registers may sit a little after the top's, since the paths out of an engine have
# more setup to spare than those into it (runs/clock_trunk.rst), and they are aimed at
# TOP_ENGINE_CLOCK_OFFSET. The target of each estimate is pinned in ps (TOP_CLOCK_TARGET), since a
# target taken from the latest tree moves with the engine's insertion delay and with the
# placement, and every tree of the top and the port budgets' reference move with it
# (runs/engine_recovery.rst). The latest tree is still reported beside it.
set engine_offset $::env(TOP_ENGINE_CLOCK_OFFSET)
set target_offset $::env(TOP_ENGINE_TARGET_OFFSET)
array set pinned_target $::env(TOP_CLOCK_TARGET)

# The chain stands beside the tap buffer and is legalized with the rest.
# The delay buffers share the tree's threshold voltage. RVT ones slowed down more than the LVT
# tree from FF to SS, so the east port registers, behind one more of them, sat on the mean at SS
# but 34 ps after it at FF (run top-r9), which left no hold repair for m_axis_tready.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# One buffer adds about 24 ps at the slow corner.
set step 24.0
# The placement estimate read the taps' trees unevenly against the routed layout (run top-r16:
# the east port registers 17 ps after the west ones once routed, against 6 ps at clock tree
# time), so one more round balances again on the parasitics of a global route, which read within
# a few percent of the routed delay where the wires keep the layer's own width.
foreach estimate {placement global_routing} {
  if {$estimate eq "global_routing"} {
    source $::env(TOP_SETTINGS_DIR)/global_route_layers.tcl
    global_route -allow_congestion
  }
  set rounds [expr {$estimate eq "placement" ? 4 : 1}]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -$estimate
    set means {}
    set target_means {}
    dict for {tap pins} $samples {
      set times [lmap pin $pins { clock_arrival $pin }]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set target_means $tap $mean
      if {[string match clk_engine_* $tap]} {
        dict set target_means $tap [expr {$mean + $insertion - $target_offset}]
        set mean [expr {$mean + $insertion - $engine_offset}]
      }
      dict set means $tap $mean
    }
    if {$round == 1} {
      set latest $pinned_target($estimate)
      set free [tcl::mathfunc::max {*}[dict values $target_means]]
    }
    puts "clock_balance.tcl: $estimate round $round, target [format %.1f $latest] ps\
      (latest tree [format %.1f $free] ps),\
      mean arrivals [join [lmap {tap mean} $means { format "%s %.1f" $tap $mean }] {, }] ps,\
      engines counted with their insertion delay of [format %.1f $insertion] ps less $engine_offset ps,\
      the target with $target_offset ps"
    set changed 0
    dict for {tap mean} $means {
      # A whole buffer goes in only where it overshoots by less than a quarter of a step, since
      # a later round can add one but none can take one out.
      set buffers [expr {int(floor(($latest - $mean) / $step + 0.25))}]
      if {$buffers < 1} continue
      set driver [[[$block findNet $tap] getFirstOutput] getInst]
      set input [$driver findITerm A]
      set feed [$input getNet]
      $driver setDoNotTouch 0
      $input disconnect
      lassign [$driver getLocation] x y
      for {set index 0} {$index < $buffers} {incr index} {
        set name ${tap}_delay_[string index $estimate 0]${round}_$index
        set buffer [odb::dbInst_create $block $delay_master $name]
        $buffer setLocation [expr {$x - ($index + 1) * round(0.54 * $dbu)}] $y
        $buffer setOrient [$driver getOrient]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set feed [odb::dbNet_create $block ${name}_net]
        $feed setSigType CLOCK
        [$buffer findITerm Y] connect $feed
        $buffer setDoNotTouch 1
      }
      $input connect $feed
      $driver setDoNotTouch 1
      incr changed
    }
    if {!$changed} break
  }
  detailed_placement
}
global_connect
detailed_placement
