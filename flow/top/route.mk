# fec_top routing settings

export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SETTINGS)/global_route_margins.tcl
export TOP_GRT_HOLD_MARGINS = engine_in 48 engine_out 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SETTINGS)/global_route_report.tcl

# detailed route and fill
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# the top's trees trimmed to the reference arrival that the integration notes publish
export TOP_CLOCK_SLOW = 710.0
export TOP_CLOCK_FAST = 471.8
export TOP_CLOCK_TOLERANCE = 0.5
export TOP_CLOCK_REROUTE_LATE = 1.1

# hold repair on the routed layout
# On the extracted layout the repair reads hold as sign-off does, but for the stream inputs: at
# the m_axis_tready registers it read 2.7 ps low on release 1.3 and 16.9 ps high in trial top-r21.
# They are left to the routed ECO, which times them as sign-off does.
export POST_DETAIL_ROUTE_TCL = $(TOP_SETTINGS)/route_hold.tcl
export TOP_ROUTED_HOLD_MARGIN = 7
export TOP_ROUTED_HOLD_MARGINS = engine_in 18 engine_out 13 stream_in off
export TOP_ROUTED_SETUP_MARGIN = 15
