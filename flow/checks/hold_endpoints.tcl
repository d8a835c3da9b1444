# Worst hold path of every endpoint: endpoint pin, its cell's master, start pin, start cell's
# master (or "port"), slack in ps, and the delay in ps of the hold cells on the path (hold<N> and
# eco_hold*), which is the padding that the repairs gave it. Sourced by hold_reading.tcl and
# hold_signoff.tcl.
proc hold_cell_master {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc is_hold_cell {inst} {
  regexp {^(hold\d+|eco_hold)} [get_full_name $inst]
}

proc hold_padding {path} {
  set padding 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"
        && [is_hold_cell [$pin instance]]} {
      set padding [expr {$padding + $time - $previous}]
    }
    set previous $time
  }
  return $padding
}

proc write_hold_endpoints {file args} {
  write_endpoints $file min {*}$args
}

# The same table of the worst setup paths (delay max), where the last column gives the hold
# cells' delay on the setup path.
proc write_endpoints {file delay args} {
  set out [open $file w]
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    puts $out [join [list [get_full_name $end] [hold_cell_master $end] [get_full_name $start] \
      [hold_cell_master $start] [format %.2f [get_property $path slack]] [format %.2f [hold_padding $path]]] \t]
    incr count
  }
  close $out
  if {!$count} {
    error "hold_endpoints.tcl: no $delay path found for $file"
  }
  puts "hold_endpoints.tcl: $count endpoints written to $file"
}
