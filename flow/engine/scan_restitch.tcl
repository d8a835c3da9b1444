# Scan chains reordered by clock leaf once the tree is built
# The chains are stitched by location after global placement, before there is a tree, so a walk
# up and down a column passes from one leaf buffer's registers to another's and back many times.
# Each such step is a shift path across the leaves' skew, and on release 1.4's engine 969 scan
# ends took 1,361 hold cells (runs/engine_recovery.rst). Each chain keeps its registers, its ends
# and its length, and its registers are regrouped so that those of one leaf follow each other,
# the groups in the order in which the chain first reaches them.
set block [ord::get_db_block]

proc restitch_loads {net} {
  lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net's driver, through buffers and inverters, up to a scan register's QN or a port. Returns
# the driving register or the port, and the cells passed.
proc restitch_source {net} {
  set passed {}
  while {1} {
    if {[llength [$net getBTerms]] && [restitch_driver $net] eq ""} {
      return [list port $net $passed]
    }
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      error "scan_restitch.tcl: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst $passed]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "scan_restitch.tcl: [$net getName] is driven by $master on a scan path"
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
  }
}

set total_before 0
set total_after 0
set dropped 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue

  # the chain from scan_out back to scan_in, with the cells on each link
  set flops {}
  set links {}
  lassign [restitch_source [$bterm getNet]] kind last passed
  if {$kind ne "flop"} {
    error "scan_restitch.tcl: scan_out\[$chain\] reaches no register"
  }
  # the pin that takes the chain's last register to scan_out
  set attach [expr {[llength $passed] ? [[lindex $passed end] findITerm A] : $bterm}]
  set flop $last
  while {1} {
    set flops [linsert $flops 0 $flop]
    lassign [restitch_source [[$flop findITerm SI] getNet]] kind source passed
    set links [linsert $links 0 $passed]
    if {$kind eq "port"} {
      set start $source
      break
    }
    set flop $source
  }
  set port_name [[lindex [$start getBTerms] 0] getName]
  if {$port_name ne "scan_in\[$chain\]"} {
    error "scan_restitch.tcl: scan_out\[$chain\] traces back to $port_name"
  }

  # groups by leaf, in the order of first reach
  set groups [dict create]
  set steps_before 0
  set previous_leaf ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf $flop
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr steps_before
    }
    set previous_leaf $leaf
  }
  # The chain keeps its last register, which the stitch chose away from any synchronizer.
  set ordered [lsearch -all -inline -not -exact [concat {*}[dict values $groups]] $last]
  lappend ordered $last

  # The first register keeps the cells between it and the port. The others' SI pins are taken
  # straight to the register before them, and the cells that then drive nothing are removed.
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  set previous $first_net
  set index 0
  foreach flop $ordered {
    set input [$flop findITerm SI]
    $input disconnect
    if {$index == 0} {
      $input connect $first_net
    } else {
      $input connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
    incr index
  }
  $attach disconnect
  $attach connect $previous
  foreach passed [lrange $links 1 end] {
    foreach inst $passed {
      set output [[$inst findITerm Y] getNet]
      if {[llength [restitch_loads $output]] || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr dropped
    }
  }
  set steps_after 0
  set previous_leaf ""
  foreach flop $ordered {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr steps_after
    }
    set previous_leaf $leaf
  }
  incr total_before $steps_before
  incr total_after $steps_after
  puts "scan_restitch.tcl: chain $chain, [llength $ordered] registers on [dict size $groups] leaves,\
    $steps_before steps between leaves before and $steps_after after"
}
puts "scan_restitch.tcl: $total_before steps between leaves before, $total_after after, $dropped cells\
  between registers removed"
