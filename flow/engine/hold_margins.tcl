# Hold margins by path class
# Each repair pads every end to its hold margin (HOLD_SLACK_MARGIN), which serves the scan and
# internal ends, and the classes below to margins of their own, set as the SDC's hold
# uncertainty plus the difference on the class's capturing clock pins, so that one repair_timing
# call serves all classes. engine_hold_margins_clear takes it back before a stage writes its SDC.
#   engine_in    registers behind a data input, whose budget starts at 0 ps
#   bank         the banks' clock pins
# The repair may use the delay cells (HB1xp67 to HB4xp67), which the platform's weak-cell rule
# bars. With buffers alone it padded release 1.4's engine with 1,727 cells, several to an end.
# The outputs get no hold repair: their budget is met by 54 ps before any hold cell on release
# 1.4's engine, where the global route's reading of them came out up to 61 ps below sign-off's
# and took 51 hold cells (runs/engine_recovery.rst).
set ::engine_hold_uncertainty 8.0

proc engine_hold_class_pins {} {
  set inputs [get_ports {in_data[*] in_valid in_last out_ready ctl_mbist_start}]
  set pins {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend pins $pin
    }
  }
  set banks [get_cells -filter "ref_name == fakeram_256x128" -hierarchical *]
  dict create engine_in $pins bank [get_pins -of_objects $banks -filter "is_clock"]
}

proc engine_hold_margins {base margins} {
  set ::engine_hold_classes [engine_hold_class_pins]
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  set_false_path -hold -to [all_outputs]
  dict for {class margin} $margins {
    set pins [dict get $::engine_hold_classes $class]
    set_clock_uncertainty -hold [expr {$::engine_hold_uncertainty + $margin - $base}] $pins
    puts "hold_margins.tcl: $class, [llength $pins] clock pins, margin $margin ps against $base ps"
  }
}

proc engine_hold_margins_clear {} {
  dict for {class pins} $::engine_hold_classes {
    if {[llength $pins]} {
      unset_clock_uncertainty -hold $pins
    }
  }
  unset_path_exceptions -hold -to [all_outputs]
  set_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
}
