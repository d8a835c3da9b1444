# fec_top routing settings

export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SETTINGS)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SETTINGS)/global_route_report.tcl

# detailed route and fill
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# hold repair on the routed layout
# The repair's session holds both corners, and it read the m_axis_tready hold paths about 29 ps
# better at FF than OpenSTA does one corner at a time (run top-r16), so it aims 30 ps above zero.
export POST_DETAIL_ROUTE_TCL = $(TOP_SETTINGS)/route_hold.tcl
export TOP_ROUTED_HOLD_MARGIN = 30
export TOP_ROUTED_SETUP_MARGIN = 15
