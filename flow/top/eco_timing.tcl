# Slack of every endpoint in one corner, timed one corner a session
# The flow's own sessions hold both corners, and their timer read these paths up to 14 ps away
# from sign-off at FF (runs top-r9 to top-r11). OpenSTA with one corner loaded agrees with
# sign-off, so the ECO decides on its figures.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design fec_top
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# paths from the stream inputs and the engine outputs
set sources [concat [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}] \
  [get_pins -of_objects [get_cells -filter "ref_name == fec_engine" *] -filter "direction == output"]]

# One line an endpoint: pin, setup slack, hold slack, the cells of its setup path with their
# delays, the word HOLD, the cells of its hold path, the word PINS, and for an endpoint short of
# hold each input pin of its hold path with the setup slack through it, in the libraries' time
# unit. A path is read out at once, since the next search frees it.
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set cell [$pin instance]
      lappend cells [get_full_name $cell] [[$cell cell] name] [format %.2f [expr {$previous eq "" ? 0 : $time - $previous}]]
    }
    set previous $time
  }
  return $cells
}

set setup {}
foreach path [find_timing_paths -from $sources -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $setup $name] || $slack < [lindex [dict get $setup $name] 0]} {
    dict set setup $name [concat $slack [path_cells $path]]
  }
}
# Every other endpoint, with its worst path from any start. The repairs before this ECO time
# them with both corners loaded, and one scan input inside a station read 4.96 ps of hold in
# sign-off after they had left it above 7 ps (run top-s14).
foreach path [find_timing_paths -path_delay max -group_path_count 60000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {![dict exists $setup $name]} {
    dict set setup $name [concat [get_property $path slack] [path_cells $path]]
  }
}
# The input pins of a hold path, the endpoint's last
proc path_inputs {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input" && ![$pin is_top_level_port]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

set hold {}
set short {}
foreach path [find_timing_paths -from $sources -path_delay min -group_path_count 20000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $hold $name] || $slack < [lindex [dict get $hold $name] 0]} {
    dict set hold $name [concat $slack [path_cells $path]]
    if {$slack < $::env(ECO_PIN_LIMIT)} {
      dict set short $name [path_inputs $path]
    }
  }
}
# The other endpoints get no branch pins, so their delay buffers go on the endpoint itself.
foreach path [find_timing_paths -path_delay min -group_path_count 60000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {![dict exists $hold $name]} {
    dict set hold $name [concat [get_property $path slack] [path_cells $path]]
  }
}

# Where hold is short, each input pin of the hold path with the worst setup slack of any path
# through it, so that a delay buffer can go where setup has the most room.
set rooms {}
dict for {name pins} $short {
  set room {}
  foreach pin $pins {
    set through [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$through ne ""} {
      lappend room $pin [format %.2f [get_property $through slack]]
    }
  }
  dict set rooms $name $room
}

set out [open $::env(ECO_OUT) w]
dict for {name entry} $setup {
  if {[dict exists $hold $name]} {
    set held [dict get $hold $name]
    set room [expr {[dict exists $rooms $name] ? [dict get $rooms $name] : {}}]
    puts $out [join [concat [list $name [lindex $entry 0] [lindex $held 0]] [lrange $entry 1 end] HOLD [lrange $held 1 end] \
      PINS $room] "\t"]
  }
}
close $out
puts "eco_timing.tcl: [dict size $setup] endpoints written"
