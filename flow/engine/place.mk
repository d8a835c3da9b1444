# fec_engine placement settings

# global placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ENGINE_SETTINGS)/scan_stitch.tcl

# port buffers
# The smallest buffer that the flow picks by default took 186 ps to drive an output's wire down
# to its clamp in the top's station, and broke the top's slew limit (run top-s1).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_R

# timing at placement
export POST_DETAIL_PLACE_TCL = $(ENGINE_SETTINGS)/place_timing.tcl
