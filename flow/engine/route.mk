# fec_engine routing settings

export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_SETTINGS)/global_route_margins.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_SETTINGS)/global_route_report.tcl

# detailed route and fill
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# setup and hold repair on the routed layout
# The repair's extraction reads the paths out of the banks about 15 ps better than sign-off once
# the changed nets are routed again (trials engine-a10 and engine-a11: +17.9 and +26.6 ps at
# margins of 18 and 30 ps, +1.3 and +11.1 ps at sign-off), so setup takes a margin of 30 ps. The
# inputs read up to 5.9 ps better than sign-off on release 1.4's engine (runs/engine_recovery.rst).
export POST_DETAIL_ROUTE_TCL = $(ENGINE_SETTINGS)/route_repair.tcl
export ENGINE_ROUTED_SETUP_MARGIN = 30
export ENGINE_ROUTED_HOLD_MARGIN = 6
export ENGINE_ROUTED_HOLD_MARGINS = engine_in 12
