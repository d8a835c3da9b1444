# Hand-off views of both levels for chip integration, included after the level makefiles

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS := 3
HANDOFF_RUN = $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_init

# signed-off layouts of both levels
# A trial points these at copies and empties HANDOFF_STAGES, so that no stage is rebuilt.
HANDOFF_STAGES ?= $(ENGINE_BUILD)/views.stamp $(TOP_BUILD)/final.stamp
HANDOFF_ENGINE_DEF ?= $(ENGINE_BUILD)/fec_engine_final.def
HANDOFF_ENGINE_GDS ?= $(ENGINE_BUILD)/fec_engine_final.gds
HANDOFF_ENGINE_VIEWS ?= $(ENGINE_VIEWS)
HANDOFF_TOP_DEF ?= $(TOP_BUILD)/fec_top_final.def
HANDOFF_TOP_GDS ?= $(TOP_BUILD)/fec_top_final.gds
HANDOFF_TOP_SDC ?= $(TOP_SDC)

# libraries and abstracts
HANDOFF_ENGINE_LEFS := $(ENGINE_TECH_LEF) $(ENGINE_CELL_LEFS)
HANDOFF_TOP_LEFS := $(TOP_TECH_LEF) $(filter-out $(TOP_ENGINE_LEF),$(TOP_CELL_LEFS)) $(HANDOFF_ENGINE_VIEWS)/fec_engine.lef
handoff_top_libs = $(subst _SS_,_$(1)_,$(filter-out $(TOP_ENGINE_SLOW_LIB),$(TOP_SLOW_LIBS))) \
  $(HANDOFF_ENGINE_VIEWS)/fec_engine_$(1).lib

# The platform's RC rules hold one corner, which sign-off reads at SS, TT and FF alike. The
# parasitics are extracted in OpenROAD as in the top's flow (flow/top/extract.tcl), because the
# router's own extraction read 17% more capacitance than sign-off on the same layouts.
handoff_extract = EXTRACT_LEFS="$(1)" EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3) RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
  openroad -no_init -exit -threads 1 flow/top/extract.tcl > $(HANDOFF_LOGS)/$(4).log 2>&1 \
  || { tail -20 $(HANDOFF_LOGS)/$(4).log; exit 1; }

HANDOFF_ENGINE = HANDOFF_LEVEL=fec_engine HANDOFF_DEF=$(HANDOFF_ENGINE_DEF) HANDOFF_LEFS="$(HANDOFF_ENGINE_LEFS)" \
  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/fec_engine.spef
HANDOFF_TOP = HANDOFF_LEVEL=fec_top HANDOFF_DEF=$(HANDOFF_TOP_DEF) HANDOFF_LEFS="$(HANDOFF_TOP_LEFS)" \
  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/fec_top.spef

# arguments: 1 the session's variables, 2 script, 3 log name
handoff_session = echo "handoff session $(3)"; $(1) $(HANDOFF_RUN) flow/handoff/$(2).tcl > $(HANDOFF_LOGS)/$(3).log 2>&1 \
  || { tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1; }

# The platform's SRAM has an abstract and no layout, so its GDS cell is empty in both levels.
HANDOFF_CHECK = mkdir -p $(HANDOFF_LOGS); \
  python3 flow/handoff/check_views.py $(HANDOFF_DIR) --allow-empty fakeram_256x128 | tee $(HANDOFF_LOGS)/check.txt; \
  exit $${PIPESTATUS[0]}

.PHONY: handoff handoff-folder handoff-gds handoff-extract handoff-views handoff-sdc handoff-upf handoff-check
# Each session takes every thread of the hand-off's share, so they run one at a time.
.NOTPARALLEL: handoff

handoff: handoff-gds handoff-extract handoff-views handoff-sdc handoff-upf
	@$(HANDOFF_CHECK)

handoff-folder: $(HANDOFF_STAGES)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,logs gds lef lib netlist spef sdc upf)

# layouts
# The top's flow merges the engine's GDS into its own, so both are passed on as streamed.
handoff-gds: handoff-folder
	rm -f $(HANDOFF_DIR)/gds/*.gds
	cp $(HANDOFF_ENGINE_GDS) $(HANDOFF_DIR)/gds/fec_engine.gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/gds/fec_top.gds

# netlists and parasitics
handoff-extract: handoff-folder
	rm -f $(HANDOFF_DIR)/netlist/* $(HANDOFF_DIR)/spef/*
	@$(call handoff_session,$(HANDOFF_ENGINE) HANDOFF_LIBS="$(call engine_corner_libs,SS)" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/fec_engine.v HANDOFF_POWER_NETLIST=$(HANDOFF_DIR)/netlist/fec_engine.pg.v,extract,engine_netlist)
	@$(call handoff_session,$(HANDOFF_TOP) HANDOFF_LIBS="$(call handoff_top_libs,SS)" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/fec_top.v HANDOFF_POWER_NETLIST=$(HANDOFF_DIR)/netlist/fec_top.pg.v,extract,top_netlist)
	@echo "handoff extraction fec_engine"; $(call handoff_extract,$(HANDOFF_ENGINE_LEFS),$(HANDOFF_ENGINE_DEF),$(HANDOFF_DIR)/spef/fec_engine.spef,engine_extract)
	@echo "handoff extraction fec_top"; $(call handoff_extract,$(HANDOFF_TOP_LEFS),$(HANDOFF_TOP_DEF),$(HANDOFF_DIR)/spef/fec_top.spef,top_extract)

# timing views and abstracts
# The engine's own views are the ones the top was built and signed off with. The top's are
# written one corner a session, from an SDC without set_driving_cell, because the timing model
# would otherwise count the clock port's driver into every arc.
handoff-views: handoff-extract
	rm -f $(HANDOFF_DIR)/lef/* $(HANDOFF_DIR)/lib/*
	cp $(HANDOFF_ENGINE_VIEWS)/fec_engine.lef $(HANDOFF_DIR)/lef/
	cp $(foreach corner,SS TT FF,$(HANDOFF_ENGINE_VIEWS)/fec_engine_$(corner).lib) $(HANDOFF_DIR)/lib/
	grep -v '^set_driving_cell' $(HANDOFF_TOP_SDC) > $(HANDOFF_LOGS)/fec_top_views.sdc
	@$(call handoff_session,$(HANDOFF_TOP) HANDOFF_LIBS="$(call handoff_top_libs,SS)" SIGNOFF_MODE=func \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/fec_top_views.sdc HANDOFF_CORNER=SS HANDOFF_LIB=$(HANDOFF_DIR)/lib/fec_top_SS.lib \
	  HANDOFF_LEF=$(HANDOFF_DIR)/lef/fec_top.lef,views,top_views_SS)
	@$(call handoff_session,$(HANDOFF_TOP) HANDOFF_LIBS="$(call handoff_top_libs,FF)" SIGNOFF_MODE=func \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/fec_top_views.sdc HANDOFF_CORNER=FF HANDOFF_LIB=$(HANDOFF_DIR)/lib/fec_top_FF.lib,views,top_views_FF)

# constraints by mode, resolved at the slow corner on the extracted layout
handoff-sdc: handoff-extract
	rm -f $(HANDOFF_DIR)/sdc/*
	@$(foreach mode,func shift,$(call handoff_session,$(HANDOFF_ENGINE) HANDOFF_LIBS="$(call engine_corner_libs,SS)" \
	  SIGNOFF_MODE=$(mode) HANDOFF_SDC=$(ENGINE_SDC) HANDOFF_MODE_SDC=$(HANDOFF_DIR)/sdc/fec_engine_$(mode).sdc,constraints,engine_$(mode));)
	@$(foreach mode,func off shift,$(call handoff_session,$(HANDOFF_TOP) HANDOFF_LIBS="$(call handoff_top_libs,SS)" \
	  SIGNOFF_MODE=$(mode) HANDOFF_SDC=$(HANDOFF_TOP_SDC) HANDOFF_MODE_SDC=$(HANDOFF_DIR)/sdc/fec_top_$(mode).sdc,constraints,top_$(mode));)

handoff-upf: handoff-folder
	rm -f $(HANDOFF_DIR)/upf/*
	cp upf/fec_top.upf $(HANDOFF_DIR)/upf/

handoff-check:
	@$(HANDOFF_CHECK)

# port slack of the top, on its layout and on its timing views
# The views' budgets count from the clock arrival at the register that the layout's budgets
# count from, early and late, which a sign-off report gives (for example
# HANDOFF_REFERENCE_SS="clk 859.42 977.27 pclk 52.43 62.56").
HANDOFF_PORTS := $(HANDOFF_DIR)/ports
HANDOFF_PORTS_SPEF ?= $(HANDOFF_DIR)/spef/fec_top.spef

.PHONY: handoff-ports
handoff-ports:
	@test -n "$(HANDOFF_REFERENCE_SS)" -a -n "$(HANDOFF_REFERENCE_FF)" \
	  || { echo "handoff-ports needs HANDOFF_REFERENCE_SS and HANDOFF_REFERENCE_FF"; exit 1; }
	mkdir -p $(HANDOFF_PORTS) $(HANDOFF_LOGS)
	python3 flow/handoff/wrapper.py $(HANDOFF_DIR)/netlist/fec_top.v --block fec_top --out $(HANDOFF_PORTS)/wrapper.v
	@$(foreach corner,SS FF,$(call handoff_session,$(HANDOFF_TOP) HANDOFF_LIBS="$(call handoff_top_libs,$(corner))" \
	  HANDOFF_TIMED=layout HANDOFF_SPEF=$(HANDOFF_PORTS_SPEF) HANDOFF_SDC=$(HANDOFF_TOP_SDC) SIGNOFF_MODE=func \
	  HANDOFF_PORT_SLACK=$(HANDOFF_PORTS)/layout_$(corner).tsv,port_slack,ports_layout_$(corner)); \
	  $(call handoff_session,HANDOFF_TIMED=model HANDOFF_WRAPPER=$(HANDOFF_PORTS)/wrapper.v \
	  HANDOFF_LIBS="$(filter-out %/fec_engine_$(corner).lib,$(call handoff_top_libs,$(corner))) $(HANDOFF_DIR)/lib/fec_top_$(corner).lib" \
	  HANDOFF_REFERENCE="$(HANDOFF_REFERENCE_$(corner))" \
	  HANDOFF_PORT_SLACK=$(HANDOFF_PORTS)/view_$(corner).tsv,port_slack,ports_view_$(corner));)
	@for corner in SS FF; do echo "$$corner: port, direction, setup and hold slack on the layout, then on the view"; \
	  paste $(HANDOFF_PORTS)/layout_$$corner.tsv $(HANDOFF_PORTS)/view_$$corner.tsv \
	  | awk -F'\t' '$$1 != $$5 { print "port lists differ at " $$1; exit 1 } $$1 !~ /\[[1-9][0-9]*\]/ { print "  " $$1, $$2, $$3, $$4, $$7, $$8 }' \
	  || exit 1; done | tee $(HANDOFF_PORTS)/summary.txt
