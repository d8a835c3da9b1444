# fec_engine routing settings

export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_SETTINGS)/global_route_margins.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_SETTINGS)/global_route_report.tcl

# detailed route and fill
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# setup and hold repair on the routed layout
# The repair reads its extraction within a few ps of sign-off. It read the bank read paths 4.9 ps
# better (trial engine-a9: +12.4 ps at its 12 ps margin, +7.5 ps at sign-off), and the inputs up
# to 5.9 ps better on release 1.4's engine (runs/engine_recovery.rst).
export POST_DETAIL_ROUTE_TCL = $(ENGINE_SETTINGS)/route_repair.tcl
export ENGINE_ROUTED_SETUP_MARGIN = 18
export ENGINE_ROUTED_HOLD_MARGIN = 6
export ENGINE_ROUTED_HOLD_MARGINS = engine_in 12
