# fec_engine clock tree settings

# The flow's repair after the tree would keep the port delays of the ideal clock, so the hook
# reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ENGINE_SETTINGS)/cts_prepare.tcl
export POST_CTS_TCL = $(ENGINE_SETTINGS)/cts_repair.tcl
export ENGINE_SDC = $(ENGINE_ROOT)/constraints/fec_engine.sdc
export ENGINE_REPORT_TCL = $(ENGINE_SETTINGS)/report_timing.tcl

# repair margins, in ps
# Hold inside a partition reads a few ps worse in flat timing of the top than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
