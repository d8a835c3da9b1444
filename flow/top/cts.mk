# fec_top clock tree settings

# The trunk and the top levels of the tree are built first, and the flow's tree grows from the
# four quarter taps, the two port register taps and the APB clock's port. Each engine pin has a
# tap buffer of its own.
export PRE_CTS_TCL = $(TOP_SETTINGS)/clock_trunk.tcl

# trunk stages
# BUFx12f at 160 um stages was the fastest option per micrometre once routed and extracted
# (runs/clock_trunk.rst). M6 and M7 take only their own width and two far wider ones, and the
# extraction reads every width as the layer's own, so the trunk keeps the layer's width and takes
# four times its spacing, away from the stream buses.
export TOP_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_STAGE_UM = 160
export TOP_TRUNK_WIDTH = *1
export TOP_TRUNK_SPACING = *4

# The engines' registers are balanced to sit this many ps after the top's at the slow corner. It
# splits the flat hold slack without padding evenly between the paths into and out of the engines
# (runs/hold_recovery.rst).
export TOP_ENGINE_CLOCK_OFFSET = 5

# balance targets, in ps at the slow corner
# Release 1.4's targets at the placement and global-route estimates, which put the reference
# where the integration notes publish it. The latest tree is still reported against them, with
# the engines counted 30 ps after the top.
export TOP_CLOCK_TARGET = placement 829.8 global_routing 793.1
export TOP_ENGINE_TARGET_OFFSET = 30

# The tree is built of LVT buffers, which take about a fifth off each stage. Every port register
# adds 10% of its latency to its path's setup and hold, because the port budgets count from a
# reference register and the two share no credited clock path.
export TOP_CLOCK_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS = -clk_nets {clk_quarter_0 clk_quarter_1 clk_quarter_2 clk_quarter_3 clk_port_west clk_port_east pclk} \
  -buf_list {$(TOP_CLOCK_BUFFERS)} $(TOP_CTS_ARGS)

# The flow's repair after the tree would keep the port delays of the ideal clock, so the hook
# reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SETTINGS)/cts_repair.tcl
export TOP_SDC = $(TOP_ROOT)/constraints/fec_top.sdc
export TOP_REPORT_TCL = $(TOP_SETTINGS)/report_timing.tcl
export TOP_SETTINGS_DIR = $(TOP_SETTINGS)

# repair margins, in ps
# Each class pads to the hold that sign-off must read at its ends, plus the most by which this
# repair's reading came out above sign-off's at the worst ends of the class (runs/hold_recovery.rst).
# Scan and top-internal ends share their registers' clock pins and take the base margin, and so do
# the stream inputs: given less, as their reading on release 1.3 allowed, the m_axis_tready
# registers reached the routed ECO 11 ps short of hold, more than it could mend (trial top-r21).
# The engine classes also carry the engine view's error against flat timing.
export HOLD_SLACK_MARGIN = 13
export TOP_CTS_HOLD_MARGINS = engine_in 40 engine_out 15
export SETUP_SLACK_MARGIN = 0
