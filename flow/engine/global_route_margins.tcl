# Global route layers, and the class hold margins of the repair after global routing
source $::env(ENGINE_SETTINGS_DIR)/global_route_layers.tcl
source $::env(ENGINE_SETTINGS_DIR)/hold_margins.tcl
engine_hold_margins $::env(HOLD_SLACK_MARGIN) $::env(ENGINE_GRT_HOLD_MARGINS)

# hold only after global routing
# On the engine the global route's estimate reads setup far below the placement estimate and the
# extraction (-82.9 ps at global route against +25.8 ps after the clock tree and +17.1 ps
# extracted, trial engine-a2), and the setup repair that it led to resized 6,273 cells and added
# 732 buffers in the band, which took its overflow from 130 to 720 tracks. Even a repair to
# -70 ps there added 164 buffers for one end and left 446 tracks (trial engine-a5). Setup is
# therefore mended on the routed layout (route_repair.tcl), and the repair after global routing
# mends hold alone (runs/engine_recovery.rst).
rename repair_timing_helper repair_timing_helper_setup_and_hold
proc repair_timing_helper {args} {
  repair_timing_helper_setup_and_hold -hold {*}$args
}
