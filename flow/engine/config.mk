# fec_engine layout settings for OpenROAD-flow-scripts
# flow/engine.mk passes ENGINE_ROOT (the checkout), ENGINE_NETLIST and ENGINE_FLOORPLAN (the
# folder that floorplan.py writes).

ENGINE_SETTINGS := $(ENGINE_ROOT)/flow/engine

# design
export DESIGN_NAME = fec_engine
export DESIGN_NICKNAME = fec_engine
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(ENGINE_NETLIST)
export VERILOG_FILES = $(ENGINE_NETLIST)
export SDC_FILE = $(ENGINE_ROOT)/constraints/fec_engine.sdc

# libraries
# Synthesis maps to RVT and LVT at the slow corner. The SRAM has one typical view, which
# serves every corner.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# Repair sees the slow corner for setup and both corners for hold.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
include $(ENGINE_FLOORPLAN)/outline.mk
export ENGINE_FLOORPLAN_DATA = $(ENGINE_FLOORPLAN)/floorplan.tcl
# The pins go in as FOOTPRINT_TCL, because the flow then skips its own pin placement, which
# would move them.
export FOOTPRINT_TCL = $(ENGINE_SETTINGS)/pins.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_SETTINGS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_SETTINGS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ENGINE_SETTINGS)/pdn.tcl

# routing layers
# Engines route signals up to M6. M7 carries only the engine's own supply straps and pins.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

include $(ENGINE_SETTINGS)/place.mk
include $(ENGINE_SETTINGS)/cts.mk
include $(ENGINE_SETTINGS)/route.mk
include $(ENGINE_SETTINGS)/final.mk
