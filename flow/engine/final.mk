# fec_engine final report and stream-out settings

# The final report extracts once, and each corner then reads that SPEF for itself.
export POST_FINAL_REPORT_TCL = $(ENGINE_SETTINGS)/final_timing.tcl
