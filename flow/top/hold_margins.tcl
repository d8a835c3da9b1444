# Hold margins by path class
# Each repair pads every end to its hold margin (HOLD_SLACK_MARGIN, or the routed repair's own),
# and the classes below to margins of their own. A class margin is given as the SDC's hold
# uncertainty plus the difference of the two on the class's capturing clock pins, so that one
# repair_timing call serves all classes. top_hold_margins_clear takes it all back before the
# stage writes its SDC.
#   engine_in    the engines' input checks, at their clk pins
#   engine_out   top registers behind an engine output
#   stream_in    top registers behind a stream input (the ingress and the m_axis_tready cone)
# A class given the margin "off" gets no hold repair at all: its ends are left to the routed ECO,
# which times them as sign-off does. The stream outputs are never repaired for hold here, since
# the router's timer reads their -reference_pin budgets up to 76 ps short of sign-off.
set ::top_hold_uncertainty 8.0

proc top_hold_class_pins {} {
  set engines [get_cells -filter "ref_name == fec_engine" *]
  set engine_outputs [get_pins -of_objects $engines -filter "direction == output"]
  set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]

  set classes [dict create engine_in [get_pins -of_objects $engines -filter "name == clk"]]
  foreach {class from} [list stream_in $stream_inputs engine_out $engine_outputs] {
    set pins {}
    foreach cell [get_fanout -from $from -endpoints_only -only_cells] {
      if {[get_property $cell ref_name] eq "fec_engine"} continue
      foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        set name [get_full_name $pin]
        if {$class eq "engine_out" && [dict exists $::top_hold_stream_pins $name]} continue
        lappend pins $pin
        if {$class eq "stream_in"} {
          dict set ::top_hold_stream_pins $name 1
        }
      }
    }
    dict set classes $class $pins
  }
  return $classes
}

proc top_hold_margins {base margins} {
  set ::top_hold_stream_pins {}
  set ::top_hold_classes [top_hold_class_pins]
  set ::top_hold_excluded {}
  set_false_path -hold -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
  dict for {class margin} $margins {
    set pins [dict get $::top_hold_classes $class]
    if {$margin eq "off"} {
      if {$class ne "stream_in"} {
        error "hold_margins.tcl: only stream_in can be left to the routed ECO"
      }
      set_false_path -hold -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
      lappend ::top_hold_excluded $class
      puts "hold_margins.tcl: $class, [llength $pins] clock pins, no hold repair"
      continue
    }
    set_clock_uncertainty -hold [expr {$::top_hold_uncertainty + $margin - $base}] $pins
    puts "hold_margins.tcl: $class, [llength $pins] clock pins, margin $margin ps against $base ps"
  }
}

proc top_hold_margins_clear {} {
  dict for {class pins} $::top_hold_classes {
    if {[llength $pins]} {
      unset_clock_uncertainty -hold $pins
    }
  }
  unset_path_exceptions -hold -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
  if {"stream_in" in $::top_hold_excluded} {
    unset_path_exceptions -hold -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
  }
}
