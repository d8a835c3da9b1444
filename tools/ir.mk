# Static IR drop of both levels at 1.25 times the workload's power, in the router
# Runs alone (make -f tools/ir.mk ir-check) or included after tools/tools.mk.

LAYPNR ?= laypnr
FLOW_HOME ?= /opt/orfs/flow
IR_BUILD := build/ir_check
IR_TIMEOUT := 900
IR_THREADS := 2
IR_ASAP7 := $(FLOW_HOME)/platforms/asap7
IR_RC ?= $(IR_ASAP7)/setRC.tcl

# specification
IR_SUPPLY := 0.7
IR_FACTOR := 1.25
IR_LIMIT := 3.0
IR_SRAM_MW := 2.0
limit_share = $(or $(shell sed -n 's/^ir_drop_pct *= *//p' $(1)),$(error no ir_drop_pct in $(1)))

# inputs
# Each level's power is the table of instance power at the workload that make signoff leaves.
# Give IR_TOP_TOGGLE to time the top's own cells at a fixed toggle rate instead, as an estimate.
IR_ENGINE_DEF ?= build/fec_engine/fec_engine_final.def
IR_ENGINE_POWER ?= build/signoff/fec_engine/power/instances.tsv
IR_ENGINE_LEF ?= build/fec_engine/views/fec_engine.lef
IR_ENGINE_LIB ?= build/fec_engine/views/fec_engine_TT.lib
IR_TOP_DEF ?= build/fec_top/fec_top_final.def
IR_TOP_POWER ?= build/signoff/fec_top/power/instances.tsv
IR_TOP_TOGGLE ?=
IR_SOURCES ?= signoff/fec_top.sources.toml

IR_VTS := RVT LVT
IR_CELL_LIBS := $(foreach vt,$(IR_VTS), \
  $(IR_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(IR_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(IR_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(IR_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(IR_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
IR_LEFS := $(IR_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L,$(IR_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# A run fails on a Tcl error, on an error or grid warning of the router, and on a time-out.
IR_RUN = ( IR_OUT=$(IR_BUILD)/$(1) IR_LEVEL=$(1) IR_SUPPLY=$(IR_SUPPLY) IR_FACTOR=$(IR_FACTOR) IR_LIMIT=$(IR_LIMIT) \
  IR_SRAM_MW=$(IR_SRAM_MW) IR_SRAM_MASTER=fakeram_256x128 IR_ENGINE_MASTER=fec_engine IR_RC=$(IR_RC) $(2) \
  timeout $(IR_TIMEOUT) $(LAYPNR) -threads $(IR_THREADS) -exit -no_init scripts/ir_check.tcl > $(IR_BUILD)/$(1).log 2>&1; \
  status=$$?; [ $$status -ne 124 ] || echo "ir-check $(1): stopped after $(IR_TIMEOUT) s"; \
  grep "^\[ERROR\|^\[WARNING PSM" $(IR_BUILD)/$(1).log && status=1; \
  [ $$status -eq 0 ] || { [ -f $(IR_BUILD)/$(1)/summary.txt ] || grep -v "^\[WARNING" $(IR_BUILD)/$(1).log | tail -8; \
  grep "^Error" $(IR_BUILD)/$(1).log; exit 1; } )

# The top runs even when the engine misses its share, so that the chain is always reported.
.PHONY: ir-check
ir-check:
	rm -rf $(IR_BUILD)/engine $(IR_BUILD)/top $(IR_BUILD)/engine.log $(IR_BUILD)/top.log
	mkdir -p $(IR_BUILD)
	@status=0; \
	$(call IR_RUN,engine,IR_DEF=$(IR_ENGINE_DEF) IR_POWER=$(IR_ENGINE_POWER) IR_PIN_LAYER=M7 \
	  IR_SHARE=$(call limit_share,signoff/fec_engine.limits.toml) \
	  IR_LEFS="$(IR_LEFS) $(IR_ASAP7)/lef/fakeram_256x128.lef" \
	  IR_LIBS="$(IR_CELL_LIBS) $(IR_ASAP7)/lib/NLDM/fakeram_256x128.lib") || status=1; \
	$(call IR_RUN,top,IR_DEF=$(IR_TOP_DEF) IR_POWER=$(if $(IR_TOP_TOGGLE),,$(IR_TOP_POWER)) IR_TOGGLE=$(IR_TOP_TOGGLE) \
	  IR_SDC=constraints/fec_top.sdc IR_ENGINE_POWER=$(IR_ENGINE_POWER) IR_SOURCES=$(IR_SOURCES) \
	  IR_ENGINE_DROPS=$(IR_BUILD)/engine/drops.tsv IR_SHARE=$(call limit_share,signoff/fec_top.limits.toml) \
	  IR_LEFS="$(IR_LEFS) $(IR_ENGINE_LEF)" IR_LIBS="$(IR_CELL_LIBS) $(IR_ENGINE_LIB)") || status=1; \
	cat $(IR_BUILD)/engine/summary.txt $(IR_BUILD)/top/summary.txt 2>/dev/null; \
	exit $$status
