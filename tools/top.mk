# Tool options of the fec_top stages

# The tree builder spends skew on timing unless it is bounded. The port registers at both ends
# must stay within 30 ps of the mean arrival at every corner, which leaves 5 ps for routing.
TOP_CTS_ARGS := -max_skew 25

# The layout hooks source tools/top_STAGE.tcl where it exists.
TOP_TOOL_DIR := tools
