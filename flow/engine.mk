# fec_engine stages, included by the top Makefile after tools/tools.mk

ENGINE_BUILD := build/fec_engine
ENGINE_SDC := constraints/fec_engine.sdc
ENGINE_RTL ?= rtl/fec_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# libraries
ENGINE_VTS := RVT LVT
ENGINE_SLOW_LIBS := $(foreach vt,$(ENGINE_VTS), \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
ENGINE_TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
ENGINE_CELL_LEFS := $(foreach vt,R L,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef

# Cells barred everywhere: the platform's weak and tiny cells, and every flop that has no scan
# twin (DFFHQx4 has Q where the scan flops have QN, DFFL* and DFFASR* clock or reset otherwise).
# Scan flops and clock gates are barred in synthesis only, since the RTL places its own gates
# and the floorplan swaps flops for scan flops.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* DHL* DLL*
ENGINE_SYNTH_DONT_USE := $(ENGINE_DONT_USE) SDF* ICG*

# synthesis
ENGINE_SYNTH := $(ENGINE_BUILD)/synth
ENGINE_NETLIST := $(ENGINE_SYNTH)/fec_engine.v
ENGINE_SYNTH_SETTINGS := $(ENGINE_SLOW_LIBS) $(ENGINE_SYNTH_DONT_USE) $(SYNTH_THREADS)
ENGINE_SYNTH_HASH := $(call stage_hash,$(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(ENGINE_SYNTH_SETTINGS))

.PHONY: engine-synth
engine-synth: $(ENGINE_BUILD)/synth.stamp

$(ENGINE_BUILD)/synth.stamp: $(call stage_stale,$(ENGINE_SYNTH_HASH),$(ENGINE_BUILD)/synth.stamp,$(ENGINE_NETLIST))
	rm -rf $(ENGINE_SYNTH) $@
	mkdir -p $(ENGINE_SYNTH)
	SYNTH_TOP=fec_engine \
	SYNTH_FILES="$(ENGINE_RTL)" \
	SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_RESETS=rst_n \
	SYNTH_LIBS="$(ENGINE_SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(ENGINE_TECH_LEF) \
	SYNTH_CELL_LEFS="$(ENGINE_CELL_LEFS)" \
	SYNTH_DONT_USE="$(ENGINE_SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_OUT=$(ENGINE_SYNTH) \
	$(call SYNTH_RUN,$(ENGINE_SYNTH)) > $(ENGINE_SYNTH)/synth.log 2>&1 || { tail -20 $(ENGINE_SYNTH)/synth.log; exit 1; }
	awk '$$3 == "cells" && !total { total = $$1 } $$3 ~ /^(BUF|HB)/ { buffers += $$1 } \
	  $$3 ~ /^(DFF|SDF)/ { flops += $$1 } $$3 ~ /^ICG/ { gates += $$1 } $$3 ~ /^fakeram/ { macros += $$1 } \
	  END { printf "cells %d\nwithout buffers %d\nbuffers %d\nflops %d\nclock gates %d\nmacros %d\n", \
	  total, total - buffers, buffers, flops, gates, macros }' $(ENGINE_SYNTH)/cells.txt > $(ENGINE_SYNTH)/counts.txt
	cat $(ENGINE_SYNTH)/counts.txt
	echo $(ENGINE_SYNTH_HASH) > $@

# layout flow
ENGINE_FLOORPLAN := $(ENGINE_BUILD)/floorplan
ENGINE_WORK := $(ENGINE_BUILD)/flow
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/fec_engine/base
ENGINE_REPORTS := $(ENGINE_WORK)/reports/asap7/fec_engine/base
ENGINE_LOGS := $(ENGINE_WORK)/logs/asap7/fec_engine/base
ENGINE_LAYOUT = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk \
  WORK_HOME=$(CURDIR)/$(ENGINE_WORK) ENGINE_ROOT=$(CURDIR) \
  ENGINE_NETLIST=$(CURDIR)/$(ENGINE_NETLIST) ENGINE_FLOORPLAN=$(CURDIR)/$(ENGINE_FLOORPLAN) \
  DONT_USE_CELLS="$(ENGINE_DONT_USE)"
ENGINE_DEF = ENGINE_DB=$(CURDIR)/$(ENGINE_RESULTS)/$(1).odb ENGINE_DEF_OUT=$(CURDIR)/$(ENGINE_BUILD)/$(2) \
  $(LAYOUT_RUN) flow/engine/write_def.tcl

# pictures
# The router draws none, so OpenROAD's viewer draws each saved DEF.
ENGINE_PICTURE = ENGINE_LEFS="$(ENGINE_TECH_LEF) $(ENGINE_CELL_LEFS)" ENGINE_DEF_IN=$(ENGINE_BUILD)/$(1) \
  ENGINE_IMAGE=$(ENGINE_BUILD)/$(2) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/engine/picture.tcl \
  > $(ENGINE_BUILD)/$(2).log 2>&1

# floorplan
ENGINE_FLOORPLAN_INPUTS := $(wildcard flow/engine/config.mk flow/engine/floorplan.py \
  flow/engine/pins.tcl flow/engine/macros.tcl flow/engine/scan_swap.tcl flow/engine/pdn.tcl \
  flow/engine/write_def.tcl flow/engine/picture.tcl)
ENGINE_FLOORPLAN_HASH := $(call stage_hash,$(ENGINE_FLOORPLAN_INPUTS),$(ENGINE_SYNTH_HASH) $(ENGINE_DONT_USE))

.PHONY: engine-floorplan
engine-floorplan: $(ENGINE_BUILD)/floorplan.stamp

$(ENGINE_BUILD)/floorplan.stamp: $(ENGINE_BUILD)/synth.stamp \
    $(call stage_stale,$(ENGINE_FLOORPLAN_HASH),$(ENGINE_BUILD)/floorplan.stamp,$(ENGINE_BUILD)/fec_engine_floorplan.def)
	rm -rf $(ENGINE_FLOORPLAN) $(ENGINE_WORK) $@
	python3 flow/engine/floorplan.py --netlist $(ENGINE_NETLIST) --cells $(ENGINE_SYNTH)/cells.txt \
	  --macro-lef $(ASAP7_DIR)/lef/fakeram_256x128.lef --out $(ENGINE_FLOORPLAN)
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE_NETLIST) $(ENGINE_RESULTS)/1_2_yosys.v
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(ENGINE_LAYOUT) do-1_synth do-floorplan > $(ENGINE_BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/floorplan.log; exit 1; }
	grep -h "scan_swap.tcl:" $(ENGINE_LOGS)/2_1_floorplan.log
	$(call ENGINE_DEF,2_floorplan,fec_engine_floorplan.def)
	$(call ENGINE_PICTURE,fec_engine_floorplan.def,fec_engine_floorplan.png)
	echo $(ENGINE_FLOORPLAN_HASH) > $@

# placement
ENGINE_PLACE_INPUTS := $(wildcard flow/engine/place.mk flow/engine/scan_stitch.tcl \
  flow/engine/place_timing.tcl scripts/check_floorplan.py tools/hooks/triage.tcl)
ENGINE_PLACE_HASH := $(call stage_hash,$(ENGINE_PLACE_INPUTS),$(ENGINE_FLOORPLAN_HASH))

.PHONY: engine-place
engine-place: $(ENGINE_BUILD)/place.stamp

$(ENGINE_BUILD)/place.stamp: $(ENGINE_BUILD)/floorplan.stamp \
    $(call stage_stale,$(ENGINE_PLACE_HASH),$(ENGINE_BUILD)/place.stamp,$(ENGINE_BUILD)/fec_engine_placed.def)
	rm -f $@ $(ENGINE_RESULTS)/3_* $(ENGINE_BUILD)/fec_engine_placed.def
	$(ENGINE_LAYOUT) do-place > $(ENGINE_BUILD)/place.log 2>&1 || { tail -20 $(ENGINE_BUILD)/place.log; exit 1; }
	grep -h "scan_stitch.tcl:" $(ENGINE_LOGS)/3_3_place_gp.log
	head -3 $(ENGINE_REPORTS)/3_engine_timing.rpt
	$(call ENGINE_DEF,3_place,fec_engine_placed.def)
	$(call ENGINE_PICTURE,fec_engine_placed.def,fec_engine_placed.png)
	python3 scripts/check_floorplan.py --level engine --def $(ENGINE_BUILD)/fec_engine_placed.def \
	  --settings $(ENGINE_FLOORPLAN)/floorplan.json --config flow/engine/config.mk \
	  --lef $(ENGINE_TECH_LEF) $(ENGINE_CELL_LEFS)
	echo $(ENGINE_PLACE_HASH) > $@

# clock tree
ENGINE_CTS_INPUTS := $(wildcard flow/engine/cts.mk flow/engine/cts_prepare.tcl \
  flow/engine/cts_repair.tcl flow/engine/report_timing.tcl constraints/fec_engine.sdc)
ENGINE_CTS_HASH := $(call stage_hash,$(ENGINE_CTS_INPUTS),$(ENGINE_PLACE_HASH) $(ENGINE_CTS_ARGS))

.PHONY: engine-cts
engine-cts: $(ENGINE_BUILD)/cts.stamp

$(ENGINE_BUILD)/cts.stamp: $(ENGINE_BUILD)/place.stamp \
    $(call stage_stale,$(ENGINE_CTS_HASH),$(ENGINE_BUILD)/cts.stamp,$(ENGINE_BUILD)/fec_engine_cts.def)
	rm -f $@ $(ENGINE_RESULTS)/4_* $(ENGINE_BUILD)/fec_engine_cts.def
	$(ENGINE_LAYOUT) CTS_ARGS="$(ENGINE_CTS_ARGS)" do-cts > $(ENGINE_BUILD)/cts.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/cts.log; exit 1; }
	head -4 $(ENGINE_REPORTS)/4_engine_timing.rpt
	$(call ENGINE_DEF,4_cts,fec_engine_cts.def)
	echo $(ENGINE_CTS_HASH) > $@

# routing
# Global route stops the flow on any overflow. Its database is saved as DEF before the
# detailed route, which starts again from it.
ENGINE_ROUTE_INPUTS := $(wildcard flow/engine/route.mk flow/engine/global_route_layers.tcl \
  flow/engine/global_route_report.tcl)
ENGINE_ROUTE_HASH := $(call stage_hash,$(ENGINE_ROUTE_INPUTS),$(ENGINE_CTS_HASH))

.PHONY: engine-route
engine-route: $(ENGINE_BUILD)/route.stamp

$(ENGINE_BUILD)/route.stamp: $(ENGINE_BUILD)/cts.stamp \
    $(call stage_stale,$(ENGINE_ROUTE_HASH),$(ENGINE_BUILD)/route.stamp,$(ENGINE_BUILD)/fec_engine_routed.def)
	rm -f $@ $(ENGINE_RESULTS)/5_* $(ENGINE_BUILD)/fec_engine_grt.def $(ENGINE_BUILD)/fec_engine_routed.def
	$(ENGINE_LAYOUT) do-grt > $(ENGINE_BUILD)/grt.log 2>&1 || { tail -20 $(ENGINE_BUILD)/grt.log; exit 1; }
	grep -A9 "^Layer  *Resource  *Demand" $(ENGINE_LOGS)/5_1_grt.log | tail -8
	head -4 $(ENGINE_REPORTS)/5_engine_grt_timing.rpt
	$(call ENGINE_DEF,5_1_grt,fec_engine_grt.def)
	$(ENGINE_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(ENGINE_BUILD)/route.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/route.log; exit 1; }
	grep -h "DRC violations\|antenna violations\|Net violations" $(ENGINE_LOGS)/5_2_route.log | tail -4
	$(call ENGINE_DEF,5_route,fec_engine_routed.def)
	echo $(ENGINE_ROUTE_HASH) > $@

# final report, DEF and GDS
# The merge draws every pin as metal and adds it on the pin datatype (251) with its label, so
# the GDS goes on as streamed.
ENGINE_FINAL_INPUTS := $(wildcard flow/engine/final.mk flow/engine/final_timing.tcl)
ENGINE_FINAL_HASH := $(call stage_hash,$(ENGINE_FINAL_INPUTS),$(ENGINE_ROUTE_HASH))

.PHONY: engine-final
engine-final: $(ENGINE_BUILD)/final.stamp

$(ENGINE_BUILD)/final.stamp: $(ENGINE_BUILD)/route.stamp \
    $(call stage_stale,$(ENGINE_FINAL_HASH),$(ENGINE_BUILD)/final.stamp,$(ENGINE_BUILD)/fec_engine_final.gds)
	rm -f $@ $(ENGINE_RESULTS)/6_* $(ENGINE_BUILD)/fec_engine_final.*
	$(ENGINE_LAYOUT) do-finish do-gds > $(ENGINE_BUILD)/final.log 2>&1 || { tail -20 $(ENGINE_BUILD)/final.log; exit 1; }
	head -4 $(ENGINE_REPORTS)/6_engine_final_timing.rpt
	cp $(ENGINE_RESULTS)/6_final.def $(ENGINE_BUILD)/fec_engine_final.def
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_BUILD)/fec_engine_final.gds
	$(call ENGINE_PICTURE,fec_engine_final.def,fec_engine_final.png)
	echo $(ENGINE_FINAL_HASH) > $@

# views for the top
# Each corner's Liberty view is written in a session of its own. The SDC loses its
# set_driving_cell lines, because the model would otherwise count the clock port's driver into
# every arc.
ENGINE_VIEWS := $(ENGINE_BUILD)/views
engine_corner_libs = $(foreach vt,$(ENGINE_VTS), \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
ENGINE_VIEW = ENGINE_DB=$(CURDIR)/$(ENGINE_RESULTS)/6_final.odb ENGINE_SPEF=$(CURDIR)/$(ENGINE_RESULTS)/6_final.spef \
  ENGINE_VIEW_SDC=$(ENGINE_VIEWS)/fec_engine_views.sdc ENGINE_VIEWS=$(ENGINE_VIEWS) \
  ENGINE_VIEW_CORNER=$(1) ENGINE_VIEW_LIBS="$(call engine_corner_libs,$(1))" $(2) \
  $(LAYOUT_RUN) flow/engine/views.tcl > $(ENGINE_VIEWS)/$(1).log 2>&1 || { tail -20 $(ENGINE_VIEWS)/$(1).log; exit 1; }

# frozen abstract
# The outline, pins and M7 straps must equal release 1.4's LEF, which frozen_abstract.tsv
# describes. The top routes signals on M2 to M7 and lays its grids on M8 and M9, so the
# obstructions on those layers are held too.
ENGINE_ABSTRACT_REFERENCE := flow/engine/frozen_abstract.tsv
ENGINE_ABSTRACT_OBS_LAYERS := M2 M3 M4 M5 M6 M7 M8 M9
ENGINE_ABSTRACT_CHECK = python3 scripts/engine_abstract.py check $(1) --reference $(ENGINE_ABSTRACT_REFERENCE) \
  --obs-layers $(ENGINE_ABSTRACT_OBS_LAYERS)

ENGINE_VIEWS_HASH := $(call stage_hash,flow/engine/views.tcl scripts/engine_abstract.py $(ENGINE_ABSTRACT_REFERENCE), \
  $(ENGINE_FINAL_HASH) $(ENGINE_ABSTRACT_OBS_LAYERS))

.PHONY: engine-views
engine-views: $(ENGINE_BUILD)/views.stamp

# The LEF gets its own name only after the check passes, because the top takes the engine's
# views whenever views/fec_engine.lef exists.
$(ENGINE_BUILD)/views.stamp: $(ENGINE_BUILD)/final.stamp \
    $(call stage_stale,$(ENGINE_VIEWS_HASH),$(ENGINE_BUILD)/views.stamp,$(ENGINE_VIEWS)/fec_engine.lef)
	rm -rf $@ $(ENGINE_VIEWS)
	mkdir -p $(ENGINE_VIEWS)
	grep -v '^set_driving_cell' $(ENGINE_SDC) > $(ENGINE_VIEWS)/fec_engine_views.sdc
	$(call ENGINE_VIEW,SS,ENGINE_VIEW_LEF=$(ENGINE_VIEWS)/fec_engine_unchecked.lef)
	$(call ENGINE_VIEW,TT)
	$(call ENGINE_VIEW,FF)
	$(call ENGINE_ABSTRACT_CHECK,$(ENGINE_VIEWS)/fec_engine_unchecked.lef)
	mv $(ENGINE_VIEWS)/fec_engine_unchecked.lef $(ENGINE_VIEWS)/fec_engine.lef
	ls $(ENGINE_VIEWS)
	echo $(ENGINE_VIEWS_HASH) > $@

# ENGINE_ABSTRACT_LEF points the check at another LEF.
ENGINE_ABSTRACT_LEF ?= $(ENGINE_VIEWS)/fec_engine.lef

.PHONY: engine-abstract-check engine-abstract-break
engine-abstract-check: $(ENGINE_BUILD)/views.stamp
	$(call ENGINE_ABSTRACT_CHECK,$(ENGINE_ABSTRACT_LEF))

# bad inputs
# Copies of a passing LEF with one pin moved by one M5 track, one pin removed, one VDD strap
# shortened by one database unit and the OBS on M7 removed. The target passes only when the
# check fails on each copy, and on nothing but the change.
engine-abstract-break: $(ENGINE_BUILD)/views.stamp
	python3 scripts/engine_abstract_break.py $(ENGINE_ABSTRACT_LEF) --tech-lef $(ENGINE_TECH_LEF) \
	  --reference $(ENGINE_ABSTRACT_REFERENCE) --obs-layers $(ENGINE_ABSTRACT_OBS_LAYERS) \
	  --out $(ENGINE_BUILD)/abstract_break

# Bound on a later engine insertion delay, from a flat timing run's boundary table and the views
# that the top was built on (runs/engine_recovery.rst). The hold kept into the engines is the
# top's routed repair margin for that class (engine_in in flow/top/route.mk).
BOUND_FLAT ?= build/flat_timing
BOUND_VIEWS ?= $(ENGINE_VIEWS)
BOUND_HOLD_MARGIN ?= 18

.PHONY: engine-insertion-bound
engine-insertion-bound:
	python3 scripts/engine_insertion_bound.py \
	  $(foreach corner,SS TT FF,--boundary $(corner)=$(BOUND_FLAT)/$(corner)/boundary.tsv \
	  --view $(corner)=$(BOUND_VIEWS)/fec_engine_$(corner).lib) \
	  --hold-margin $(BOUND_HOLD_MARGIN) \
	  --setup-goal SS=10
