# fec_engine placement settings

# global placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ENGINE_SETTINGS)/scan_stitch.tcl

# timing at placement
export POST_DETAIL_PLACE_TCL = $(ENGINE_SETTINGS)/place_timing.tcl
