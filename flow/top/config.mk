# fec_top layout settings for OpenROAD-flow-scripts
# flow/top.mk passes TOP_ROOT (the checkout), TOP_NETLIST, TOP_FLOORPLAN (the folder that
# floorplan.py writes) and the engine's views TOP_ENGINE_LEF, TOP_ENGINE_LIB and TOP_ENGINE_FAST_LIB.

TOP_SETTINGS := $(TOP_ROOT)/flow/top

# design
export DESIGN_NAME = fec_top
export DESIGN_NICKNAME = fec_top
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export VERILOG_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_ROOT)/constraints/fec_top.sdc

# libraries
# Synthesis maps to RVT and LVT at the slow corner, and the engines are hardened blocks.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(TOP_ENGINE_LEF)
export ADDITIONAL_LIBS = $(TOP_ENGINE_LIB)

# Repair sees the slow corner for setup and both corners for hold, each with its engine view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_ENGINE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_ENGINE_FAST_LIB)

# floorplan
include $(TOP_FLOORPLAN)/outline.mk
export TOP_FLOORPLAN_DATA = $(TOP_FLOORPLAN)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(TOP_SETTINGS)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(TOP_SETTINGS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SETTINGS)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(TOP_SETTINGS)/regions.tcl
export PDN_TCL = $(TOP_SETTINGS)/pdn.tcl

# scan
# Flops become scan flops after the floorplan, and the top's own chains are stitched by location
# after global placement.
export POST_FLOORPLAN_TCL = $(TOP_SETTINGS)/scan_swap.tcl

# routing layers
# The top routes signals up to M7. M8 and M9 carry the three supply grids only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

include $(TOP_SETTINGS)/place.mk
include $(TOP_SETTINGS)/cts.mk
include $(TOP_SETTINGS)/route.mk
include $(TOP_SETTINGS)/final.mk
