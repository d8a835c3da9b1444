# fec_top final report and stream-out settings

# The engines' own layout goes into the merge.
export ADDITIONAL_GDS = $(TOP_ENGINE_GDS)

# The platform gives M8 and M9 no resistance, and the final report stops on the grid's straps
# there, so the hook gives them the extraction rules' values first.
export PRE_FINAL_REPORT_TCL = $(TOP_SETTINGS)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(TOP_SETTINGS)/final_timing.tcl
