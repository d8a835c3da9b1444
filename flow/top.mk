# fec_top stages: top-synth, top-floorplan, top-place, top-cts, top-grt, top-route, top-final
# Include after tools/tools.mk. Each stage saves its result under build/fec_top and reruns only
# when the hash of its inputs changes.

include tools/top.mk

TOP_BUILD := build/fec_top
TOP_SDC := constraints/fec_top.sdc
TOP_RTL ?= rtl/fec_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_ASAP7 := $(FLOW_HOME)/platforms/asap7

# The top's share of the machine is four threads, whatever the tool default is.
TOP_THREADS := 4
TOP_LAYOUT_RUN = $(subst -threads $(TOOL_THREADS),-threads $(TOP_THREADS),$(LAYOUT_RUN))

# engine views
# Until the engine flow writes its own views, provisional ones carry the engine floorplan's
# outline and pins and the partition budget of half a period on each side.
TOP_ENGINE_FLOORPLAN := build/fec_engine/floorplan/floorplan.json
TOP_PROVISIONAL := $(TOP_BUILD)/provisional
TOP_ENGINE_VIEWS ?= $(if $(wildcard build/fec_engine/views/fec_engine.lef),build/fec_engine/views,$(TOP_PROVISIONAL))
TOP_ENGINE_LEF := $(TOP_ENGINE_VIEWS)/fec_engine.lef
TOP_ENGINE_SLOW_LIB := $(TOP_ENGINE_VIEWS)/fec_engine_SS.lib
TOP_ENGINE_TYPICAL_LIB := $(TOP_ENGINE_VIEWS)/fec_engine_TT.lib
TOP_ENGINE_FAST_LIB := $(TOP_ENGINE_VIEWS)/fec_engine_FF.lib
TOP_ENGINE_GDS := build/fec_engine/fec_engine_final.gds

$(addprefix $(TOP_PROVISIONAL)/,fec_engine.lef fec_engine_SS.lib fec_engine_TT.lib fec_engine_FF.lib) &: flow/top/provisional_engine.py \
    $(wildcard $(TOP_ENGINE_FLOORPLAN))
	python3 flow/top/provisional_engine.py $(TOP_PROVISIONAL) --engine-floorplan $(TOP_ENGINE_FLOORPLAN)

# libraries
TOP_VTS := RVT LVT
TOP_SLOW_LIBS := $(foreach vt,$(TOP_VTS), \
  $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(TOP_ENGINE_SLOW_LIB)
TOP_TECH_LEF := $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(foreach vt,R L,$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_ENGINE_LEF)

# Barred cells, as in the engine: weak and tiny cells and flops without a scan twin everywhere,
# scan flops and clock gates in synthesis only.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* DHL* DLL*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF* ICG*

# synthesis
# The engines are hardened blocks, so the top reads their Liberty view instead of their RTL.
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/fec_top.v
TOP_SYNTH_SETTINGS := $(TOP_SLOW_LIBS) $(TOP_SYNTH_DONT_USE) $(TOP_THREADS)
TOP_SYNTH_HASH := $(call stage_hash,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_ENGINE_SLOW_LIB) $(TOP_ENGINE_LEF),$(TOP_SYNTH_SETTINGS))

.PHONY: top-synth
top-synth: $(TOP_BUILD)/synth.stamp

$(TOP_BUILD)/synth.stamp: $(TOP_ENGINE_LEF) $(TOP_ENGINE_SLOW_LIB) \
    $(call stage_stale,$(TOP_SYNTH_HASH),$(TOP_BUILD)/synth.stamp,$(TOP_NETLIST))
	rm -rf $(TOP_SYNTH) $@
	mkdir -p $(TOP_SYNTH)
	SYNTH_TOP=fec_top \
	SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_RESETS="rst_n presetn" \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(TOP_TECH_LEF) \
	SYNTH_CELL_LEFS="$(TOP_CELL_LEFS)" \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_OUT=$(TOP_SYNTH) \
	$(call SYNTH_RUN,$(TOP_SYNTH)) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	awk '$$3 == "cells" && !total { total = $$1 } $$3 ~ /^(BUF|HB)/ { buffers += $$1 } \
	  $$3 ~ /^(DFF|SDF)/ { flops += $$1 } $$3 ~ /^ICG/ { gates += $$1 } $$3 ~ /^fec_engine/ { engines += $$1 } \
	  END { printf "cells %d\nown cells %d\nwithout buffers %d\nbuffers %d\nflops %d\nclock gates %d\nengines %d\n", \
	  total, total - engines, total - engines - buffers, buffers, flops, gates, engines }' $(TOP_SYNTH)/cells.txt > $(TOP_SYNTH)/counts.txt
	cat $(TOP_SYNTH)/counts.txt
	echo $(TOP_SYNTH_HASH) > $@

# layout flow
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/fec_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/fec_top/base
TOP_LAYOUT = $(LAYOUT_FLOW) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) TOP_ROOT=$(CURDIR) \
  TOP_NETLIST=$(CURDIR)/$(TOP_NETLIST) TOP_FLOORPLAN=$(CURDIR)/$(TOP_FLOORPLAN) \
  TOP_ENGINE_LEF=$(abspath $(TOP_ENGINE_LEF)) TOP_ENGINE_LIB=$(abspath $(TOP_ENGINE_SLOW_LIB)) \
  TOP_ENGINE_FAST_LIB=$(abspath $(TOP_ENGINE_FAST_LIB)) TOP_ENGINE_GDS=$(CURDIR)/$(TOP_ENGINE_GDS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_CTS_ARGS="$(TOP_CTS_ARGS)" TOP_TOOL_DIR=$(CURDIR)/$(TOP_TOOL_DIR)
TOP_DEF = TOP_DB=$(CURDIR)/$(TOP_RESULTS)/$(1).odb TOP_DEF_OUT=$(CURDIR)/$(TOP_BUILD)/$(2) $(3) \
  $(TOP_LAYOUT_RUN) flow/top/write_def.tcl > $(TOP_BUILD)/$(2).log 2>&1 || { tail -5 $(TOP_BUILD)/$(2).log; exit 1; }

# pictures
# The router draws none, so OpenROAD's viewer draws each saved DEF.
TOP_PICTURE = TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" TOP_DEF_IN=$(TOP_BUILD)/$(1) \
  TOP_IMAGE=$(TOP_BUILD)/$(2) TOP_IMAGE_GRID=$(3) QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
  flow/top/picture.tcl > $(TOP_BUILD)/$(2).log 2>&1

# clamp netlist check on a stage's netlist, which fails the stage
TOP_CLAMP_CHECK = python3 scripts/check_clamps.py $(TOP_BUILD)/$(1).v $(addprefix --liberty ,$(TOP_SLOW_LIBS)) \
  --engine-ports $(TOP_ENGINE_LEF) --package rtl/fec_pkg.sv --engines 6 > $(TOP_BUILD)/$(1).clamps.txt \
  || { tail -5 $(TOP_BUILD)/$(1).clamps.txt; exit 1; }; tail -1 $(TOP_BUILD)/$(1).clamps.txt

# floorplan and scan targets on a placed DEF
TOP_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --level top --def $(1) --settings $(TOP_FLOORPLAN)/floorplan.json \
  --config flow/top/config.mk --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS)

# scan_out gates beside their port buffers on a stage's database, which fails the stage
TOP_SCAN_GATE_CHECK = CHECK_LAYOUT=$(CURDIR)/$(TOP_RESULTS)/$(1).odb CHECK_OUT=$(CURDIR)/$(TOP_BUILD)/$(2).scan_gates.txt \
  $(TOP_LAYOUT_RUN) flow/checks/scan_gates.tcl > $(TOP_BUILD)/$(2).scan_gates.log 2>&1 \
  || { cat $(TOP_BUILD)/$(2).scan_gates.txt; exit 1; }; tail -1 $(TOP_BUILD)/$(2).scan_gates.txt

# floorplan
TOP_FLOORPLAN_INPUTS := $(wildcard flow/top/config.mk flow/top/floorplan.py flow/top/pins.tcl \
  flow/top/pre_floorplan.tcl flow/top/clamps.tcl flow/top/macros.tcl tools/top.mk tools/top_floorplan.tcl flow/top/regions.tcl flow/top/pdn.tcl flow/top/write_def.tcl flow/top/picture.tcl \
  flow/top/scan_swap.tcl)
TOP_FLOORPLAN_HASH := $(call stage_hash,$(TOP_FLOORPLAN_INPUTS) $(TOP_ENGINE_FAST_LIB),$(TOP_SYNTH_HASH) $(TOP_DONT_USE))

.PHONY: top-floorplan
top-floorplan: $(TOP_BUILD)/floorplan.stamp

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.stamp \
    $(call stage_stale,$(TOP_FLOORPLAN_HASH),$(TOP_BUILD)/floorplan.stamp,$(TOP_BUILD)/fec_top_floorplan.def)
	rm -rf $(TOP_FLOORPLAN) $(TOP_WORK) $@
	python3 flow/top/floorplan.py --netlist $(TOP_NETLIST) --engine-lef $(TOP_ENGINE_LEF) --out $(TOP_FLOORPLAN)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_LAYOUT) do-1_synth do-floorplan
	grep -h "clamps.tcl:\|scan_swap.tcl:" $(TOP_WORK)/logs/asap7/fec_top/base/2_1_floorplan.log
	$(call TOP_DEF,2_floorplan,fec_top_floorplan.def)
	$(call TOP_PICTURE,fec_top_floorplan.def,fec_top_floorplan.png,0)
	$(call TOP_PICTURE,fec_top_floorplan.def,fec_top_grid.png,1)
	echo $(TOP_FLOORPLAN_HASH) > $@

# placement
TOP_PLACE_INPUTS := $(wildcard flow/top/place.mk flow/top/place_timing.tcl tools/hooks/triage.tcl \
  scripts/check_clamps.py flow/top/scan_stitch.tcl flow/top/scan_gates.tcl flow/checks/scan_gates.tcl \
  scripts/check_floorplan.py)
TOP_PLACE_HASH := $(call stage_hash,$(TOP_PLACE_INPUTS),$(TOP_FLOORPLAN_HASH))

.PHONY: top-place
top-place: $(TOP_BUILD)/place.stamp

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.stamp \
    $(call stage_stale,$(TOP_PLACE_HASH),$(TOP_BUILD)/place.stamp,$(TOP_BUILD)/fec_top_placed.def)
	rm -f $@ $(TOP_RESULTS)/3_* $(TOP_BUILD)/fec_top_placed.*
	$(TOP_LAYOUT) do-place
	grep -h "scan_stitch.tcl:\|scan_gates.tcl:" $(TOP_WORK)/logs/asap7/fec_top/base/3_3_place_gp.log
	head -6 $(TOP_REPORTS)/3_top_timing.rpt
	$(call TOP_DEF,3_place,fec_top_placed.def,TOP_VERILOG_OUT=$(CURDIR)/$(TOP_BUILD)/fec_top_placed.v)
	$(call TOP_PICTURE,fec_top_placed.def,fec_top_placed.png,0)
	$(call TOP_FLOORPLAN_CHECK,$(TOP_BUILD)/fec_top_placed.def)
	$(call TOP_CLAMP_CHECK,fec_top_placed)
	$(call TOP_SCAN_GATE_CHECK,3_place,fec_top_placed)
	echo $(TOP_PLACE_HASH) > $@

# TOP_FLOORPLAN_DEF points the check at another placed DEF.
TOP_FLOORPLAN_DEF ?= $(TOP_BUILD)/fec_top_placed.def

.PHONY: top-floorplan-check top-floorplan-break
top-floorplan-check: $(TOP_BUILD)/place.stamp
	$(call TOP_FLOORPLAN_CHECK,$(TOP_FLOORPLAN_DEF))

# bad inputs
# Copies of a passing placed DEF with one pin on the north edge, one channel widened by an engine
# moved east, one engine mirrored, one cell in a channel and one engine scan output wired past its
# clamp, and the flow's settings with signals up to M8. The target passes only when the check
# fails on each copy, and on nothing but the change.
top-floorplan-break: $(TOP_BUILD)/place.stamp
	python3 scripts/check_floorplan_break.py $(TOP_FLOORPLAN_DEF) --settings $(TOP_FLOORPLAN)/floorplan.json \
	  --config flow/top/config.mk --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) --out $(TOP_BUILD)/floorplan_break

# Estimated delay from scan_en to scan_out at SS on a stage's database, from the placement
# estimate of the wires
TOP_SCAN_EN_STAGE ?= 3_place
TOP_SCAN_EN_LAYOUT ?= $(TOP_RESULTS)/$(TOP_SCAN_EN_STAGE).odb

.PHONY: top-scan-en-estimate
top-scan-en-estimate:
	CHECK_CORNER=SS CHECK_LIBS="$(TOP_SLOW_LIBS)" CHECK_LAYOUT=$(CURDIR)/$(TOP_SCAN_EN_LAYOUT) \
	  CHECK_OUT=$(CURDIR)/$(TOP_BUILD)/$(TOP_SCAN_EN_STAGE).scan_en_estimate.txt \
	  $(TOP_LAYOUT_RUN) flow/checks/scan_en_estimate.tcl > $(TOP_BUILD)/$(TOP_SCAN_EN_STAGE).scan_en_estimate.log 2>&1 \
	  || { tail -5 $(TOP_BUILD)/$(TOP_SCAN_EN_STAGE).scan_en_estimate.log; exit 1; }
	cat $(TOP_BUILD)/$(TOP_SCAN_EN_STAGE).scan_en_estimate.txt

# clock tree
TOP_CTS_INPUTS := $(wildcard flow/top/cts.mk flow/top/clock_trunk.tcl flow/top/cts_repair.tcl \
  flow/top/report_timing.tcl flow/top/clock_balance.tcl flow/top/clock_levels.tcl tools/top.mk \
  flow/top/hold_margins.tcl)
TOP_CTS_HASH := $(call stage_hash,$(TOP_CTS_INPUTS),$(TOP_PLACE_HASH) $(TOP_CTS_ARGS))

.PHONY: top-cts
top-cts: $(TOP_BUILD)/cts.stamp

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.stamp \
    $(call stage_stale,$(TOP_CTS_HASH),$(TOP_BUILD)/cts.stamp,$(TOP_BUILD)/fec_top_cts.def)
	rm -f $@ $(TOP_RESULTS)/4_* $(TOP_BUILD)/fec_top_cts.*
	$(TOP_LAYOUT) do-cts > $(TOP_BUILD)/cts.log 2>&1 || { tail -20 $(TOP_BUILD)/cts.log; exit 1; }
	grep -h "clock_trunk.tcl:" $(TOP_WORK)/logs/asap7/fec_top/base/4_1_cts.log
	head -6 $(TOP_REPORTS)/4_top_timing.rpt
	$(call TOP_DEF,4_cts,fec_top_cts.def,TOP_VERILOG_OUT=$(CURDIR)/$(TOP_BUILD)/fec_top_cts.v)
	$(call TOP_CLAMP_CHECK,fec_top_cts)
	$(call TOP_SCAN_GATE_CHECK,4_cts,fec_top_cts)
	echo $(TOP_CTS_HASH) > $@

# routing
# Global route stops the flow on any overflow. Its database is saved as DEF before the
# detailed route, which starts again from it.
TOP_ROUTE_INPUTS := $(wildcard flow/top/route.mk flow/top/global_route_layers.tcl flow/top/global_route_margins.tcl \
  flow/top/global_route_report.tcl flow/top/route_hold.tcl flow/top/final_layers.tcl \
  flow/top/extract.tcl flow/top/eco.tcl flow/top/eco_timing.tcl flow/top/clock_trim.tcl \
  flow/top/scan_in_buffers.tcl)
TOP_ROUTE_HASH := $(call stage_hash,$(TOP_ROUTE_INPUTS),$(TOP_CTS_HASH))
TOP_LOGS := $(TOP_WORK)/logs/asap7/fec_top/base

.PHONY: top-grt top-route
top-grt: $(TOP_BUILD)/grt.stamp
top-route: $(TOP_BUILD)/route.stamp

$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/cts.stamp \
    $(call stage_stale,$(TOP_ROUTE_HASH),$(TOP_BUILD)/grt.stamp,$(TOP_BUILD)/fec_top_grt.def)
	rm -f $@ $(TOP_BUILD)/route.stamp $(TOP_RESULTS)/5_* $(TOP_BUILD)/fec_top_grt.* $(TOP_BUILD)/fec_top_routed.*
	$(TOP_LAYOUT) do-grt > $(TOP_BUILD)/grt.log 2>&1 || { tail -20 $(TOP_BUILD)/grt.log; exit 1; }
	grep -A10 "^Layer  *Resource  *Demand" $(TOP_LOGS)/5_1_grt.log | tail -9
	head -6 $(TOP_REPORTS)/5_top_grt_timing.rpt
	$(call TOP_DEF,5_1_grt,fec_top_grt.def,TOP_VERILOG_OUT=$(CURDIR)/$(TOP_BUILD)/fec_top_grt.v)
	$(call TOP_CLAMP_CHECK,fec_top_grt)
	$(call TOP_SCAN_GATE_CHECK,5_1_grt,fec_top_grt)
	echo $(TOP_ROUTE_HASH) > $@

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/grt.stamp \
    $(call stage_stale,$(TOP_ROUTE_HASH),$(TOP_BUILD)/route.stamp,$(TOP_BUILD)/fec_top_routed.def)
	rm -f $@ $(TOP_RESULTS)/5_2* $(TOP_RESULTS)/5_3* $(TOP_RESULTS)/5_route* $(TOP_BUILD)/fec_top_routed.*
	$(TOP_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_BUILD)/route.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/route.log; exit 1; }
	grep -h "DRC violations\|antenna violations\|Net violations\|route_hold.tcl:" $(TOP_LOGS)/5_2_route.log | tail -5
	$(call TOP_DEF,5_route,fec_top_routed.def)
	$(call TOP_PICTURE,fec_top_routed.def,fec_top_routed.png,0)
	echo $(TOP_ROUTE_HASH) > $@

# final report, DEF and GDS
TOP_FINAL_INPUTS := $(wildcard flow/top/final.mk flow/top/final_layers.tcl flow/top/final_timing.tcl)
TOP_FINAL_HASH := $(call stage_hash,$(TOP_FINAL_INPUTS) $(TOP_ENGINE_GDS),$(TOP_ROUTE_HASH))

.PHONY: top-final
top-final: $(TOP_BUILD)/final.stamp

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/route.stamp \
    $(call stage_stale,$(TOP_FINAL_HASH),$(TOP_BUILD)/final.stamp,$(TOP_BUILD)/fec_top_final.gds)
	rm -f $@ $(TOP_RESULTS)/6_* $(TOP_BUILD)/fec_top_final.*
	$(TOP_LAYOUT) do-finish do-gds > $(TOP_BUILD)/final.log 2>&1 || { tail -20 $(TOP_BUILD)/final.log; exit 1; }
	head -6 $(TOP_REPORTS)/6_top_final_timing.rpt
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/fec_top_final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/fec_top_final.gds
	$(call TOP_PICTURE,fec_top_final.def,fec_top_final.png,0)
	echo $(TOP_FINAL_HASH) > $@

# IR trial on the floorplan's grid
TOP_IR := $(TOP_BUILD)/ir

.PHONY: top-ir
top-ir: $(TOP_BUILD)/floorplan.stamp
	mkdir -p $(TOP_IR)
	TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" \
	TOP_LIBS="$(subst _SS_,_TT_,$(filter-out $(TOP_ENGINE_SLOW_LIB),$(TOP_SLOW_LIBS))) $(TOP_ENGINE_TYPICAL_LIB)" \
	TOP_FLOORPLAN_DATA=$(TOP_FLOORPLAN)/floorplan.tcl TOP_IR_OUT=$(TOP_IR) \
	TOP_DEF_IN=$(if $(wildcard $(TOP_BUILD)/fec_top_placed.def),$(TOP_BUILD)/fec_top_placed.def,$(TOP_BUILD)/fec_top_floorplan.def) \
	openroad -no_init -exit -threads $(TOP_THREADS) scripts/ir_trial.tcl > $(TOP_IR)/ir_trial.log 2>&1 || { tail -20 $(TOP_IR)/ir_trial.log; exit 1; }
	cat $(TOP_IR)/summary.txt
