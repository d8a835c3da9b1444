# fec_engine clock tree settings

# The flow's repair after the tree would keep the port delays of the ideal clock, so the hook
# reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ENGINE_SETTINGS)/cts_prepare.tcl
export POST_CTS_TCL = $(ENGINE_SETTINGS)/cts_repair.tcl
export ENGINE_SDC = $(ENGINE_ROOT)/constraints/fec_engine.sdc
export ENGINE_REPORT_TCL = $(ENGINE_SETTINGS)/report_timing.tcl

export ENGINE_SETTINGS_DIR = $(ENGINE_SETTINGS)

# repair margins, in ps
# The scan and internal ends take the base margin. Release 1.4's 10 ps over the whole engine
# left scan ends at +9.6 ps in sign-off against a goal of +5 ps, with 1,361 hold cells on scan
# paths. The inputs keep 10 ps, which left them at +6.5 ps, since the global route reads them up
# to 18 ps high (runs/engine_recovery.rst).
export HOLD_SLACK_MARGIN = 7
export ENGINE_CTS_HOLD_MARGINS = engine_in 12
export ENGINE_GRT_HOLD_MARGINS = engine_in 12
export SETUP_SLACK_MARGIN = 0
