# Clock trunk stage study: delay and slew of trunk stage options at three levels
# Include after flow/top.mk. flow/top/clock_stages.tcl builds test chains of repeaters in the
# spine of a scratch copy of the top's floorplan, one database per wire rule, and measures them
# at each corner in a session of its own:
#   cts   the placement estimate of clock tree time, in the router as the top's flow
#   grt   the global routing estimate, in the router as the top's flow
#   spef  the router's detailed route extracted in OpenROAD (flow/top/extract.tcl) and read back
#         with read_spef in OpenROAD, as sign-off sees it
# Results go to build/clock_study, and build/clock_study/table.txt grows with each session.
# Run with at most four jobs: make -j4 clock-stages. Each session takes one thread.

CLOCK_STUDY := build/clock_study
CLOCK_STUDY_DEF ?= $(TOP_BUILD)/fec_top_floorplan.def
CLOCK_STUDY_RULES := w1s1 w2s4 w3s3 w4s4 t5s2 t5s5 t9s3 t1s4
CLOCK_STUDY_CORNERS := SS FF
CLOCK_STUDY_LEVELS := cts grt spef
CLOCK_STUDY_SCRIPT := flow/top/clock_stages.tcl

CLOCK_STUDY_LIBS_SS := $(TOP_SLOW_LIBS)
CLOCK_STUDY_LIBS_FF := $(subst _SS_,_FF_,$(filter-out $(TOP_ENGINE_SLOW_LIB),$(TOP_SLOW_LIBS))) $(TOP_ENGINE_FAST_LIB)

CLOCK_STUDY_ENV = CS_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" TOP_FLOORPLAN_DATA=$(TOP_FLOORPLAN)/floorplan.tcl \
  CS_SET_RC=$(TOP_ASAP7)/setRC.tcl CS_FASTROUTE=$(TOP_ASAP7)/fastroute.tcl \
  CS_GRT_LAYERS=flow/top/global_route_layers.tcl \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
  CS_RESULTS=$(CLOCK_STUDY)/results CS_TABLE=$(CLOCK_STUDY)/table.txt
CLOCK_STUDY_ROUTER = $(LAYPNR) -threads 1 -exit -no_init $(CLOCK_STUDY_SCRIPT)
CLOCK_STUDY_OPENROAD = openroad -threads 1 -exit -no_init $(CLOCK_STUDY_SCRIPT)
CLOCK_STUDY_LOG = > $(CLOCK_STUDY)/logs/$(1).log 2>&1 || { tail -20 $(CLOCK_STUDY)/logs/$(1).log; exit 1; }

CLOCK_STUDY_RESULTS := $(foreach rule,$(CLOCK_STUDY_RULES),$(foreach level,$(CLOCK_STUDY_LEVELS), \
  $(foreach corner,$(CLOCK_STUDY_CORNERS),$(CLOCK_STUDY)/results/$(rule)_$(level)_$(corner).tsv)))

.PHONY: clock-stages
clock-stages: $(CLOCK_STUDY_RESULTS)
	$(CLOCK_STUDY_ENV) CS_STEP=table $(CLOCK_STUDY_OPENROAD) $(call CLOCK_STUDY_LOG,table)
	cat $(CLOCK_STUDY)/table.txt

# chains of one rule, their route and extraction
define CLOCK_STUDY_RULE
$(CLOCK_STUDY)/$(1)/chains.def: $(CLOCK_STUDY_DEF) $(CLOCK_STUDY_SCRIPT)
	mkdir -p $(CLOCK_STUDY)/$(1) $(CLOCK_STUDY)/logs $(CLOCK_STUDY)/results
	$(CLOCK_STUDY_ENV) CS_STEP=build CS_RULE=$(1) CS_DEF_IN=$(CLOCK_STUDY_DEF) CS_DEF_OUT=$$@ \
	  CS_CHAINS=$(CLOCK_STUDY)/$(1)/chains.tsv $(CLOCK_STUDY_ROUTER) $(call CLOCK_STUDY_LOG,$(1)_build)

$(CLOCK_STUDY)/$(1)/routed.def: $(CLOCK_STUDY)/$(1)/chains.def
	$(CLOCK_STUDY_ENV) CS_STEP=route CS_DEF_IN=$$< CS_DEF_OUT=$$@ CS_CHAINS=$(CLOCK_STUDY)/$(1)/chains.tsv \
	  CS_LIBS="$(CLOCK_STUDY_LIBS_SS)" $(CLOCK_STUDY_ROUTER) $(call CLOCK_STUDY_LOG,$(1)_route)

$(CLOCK_STUDY)/$(1)/routed.spef: $(CLOCK_STUDY)/$(1)/routed.def flow/top/extract.tcl
	EXTRACT_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ \
	  RCX_RULES=$(TOP_ASAP7)/rcx_patterns.rules openroad -no_init -exit -threads 1 flow/top/extract.tcl \
	  $(call CLOCK_STUDY_LOG,$(1)_extract)
endef
$(foreach rule,$(CLOCK_STUDY_RULES),$(eval $(call CLOCK_STUDY_RULE,$(rule))))

# one level at one corner
define CLOCK_STUDY_MEASURE
$(CLOCK_STUDY)/results/$(1)_$(2)_$(3).tsv: $(if $(filter spef,$(2)),$(CLOCK_STUDY)/$(1)/routed.spef,$(CLOCK_STUDY)/$(1)/chains.def)
	$(CLOCK_STUDY_ENV) CS_STEP=measure CS_LEVEL=$(2) CS_CORNER=$(3) CS_LIBS="$(CLOCK_STUDY_LIBS_$(3))" \
	  CS_DEF_IN=$(CLOCK_STUDY)/$(1)/$(if $(filter spef,$(2)),routed,chains).def CS_CHAINS=$(CLOCK_STUDY)/$(1)/chains.tsv \
	  CS_SPEF_IN=$(CLOCK_STUDY)/$(1)/routed.spef CS_SPEF_OUT=$(CLOCK_STUDY)/$(1)/$(2)_$(3).spef CS_RESULT=$$@ \
	  $(if $(filter spef,$(2)),$(CLOCK_STUDY_OPENROAD),$(CLOCK_STUDY_ROUTER)) $(call CLOCK_STUDY_LOG,$(1)_$(2)_$(3))
endef
$(foreach rule,$(CLOCK_STUDY_RULES),$(foreach level,$(CLOCK_STUDY_LEVELS),$(foreach corner,$(CLOCK_STUDY_CORNERS), \
  $(eval $(call CLOCK_STUDY_MEASURE,$(rule),$(level),$(corner))))))
