# fec_top placement settings

# global placement
# The top's own cells fill a small part of the spine, so a low density keeps each station
# spread under its engine instead of packed at the ports.
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_SETTINGS)/scan_stitch.tcl

# timing at placement
export POST_DETAIL_PLACE_TCL = $(TOP_SETTINGS)/place_timing.tcl
