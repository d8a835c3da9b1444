# fec_engine routing settings

export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_SETTINGS)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_SETTINGS)/global_route_report.tcl

# detailed route and fill
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
