# fec_top stages: top-synth, top-floorplan, top-place
# Include after tools/tools.mk. Each stage saves its result under build/fec_top and reruns only
# when the hash of its inputs changes.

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
  DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_DEF = TOP_DB=$(CURDIR)/$(TOP_RESULTS)/$(1).odb TOP_DEF_OUT=$(CURDIR)/$(TOP_BUILD)/$(2) \
  $(TOP_LAYOUT_RUN) flow/top/write_def.tcl

# pictures
# The router draws none, so OpenROAD's viewer draws each saved DEF.
TOP_PICTURE = TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" TOP_DEF_IN=$(TOP_BUILD)/$(1) \
  TOP_IMAGE=$(TOP_BUILD)/$(2) TOP_IMAGE_GRID=$(3) QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
  flow/top/picture.tcl > $(TOP_BUILD)/$(2).log 2>&1

# floorplan
TOP_FLOORPLAN_INPUTS := $(wildcard flow/top/config.mk flow/top/floorplan.py flow/top/pins.tcl \
  flow/top/macros.tcl flow/top/regions.tcl flow/top/pdn.tcl flow/top/write_def.tcl flow/top/picture.tcl)
TOP_FLOORPLAN_HASH := $(call stage_hash,$(TOP_FLOORPLAN_INPUTS),$(TOP_SYNTH_HASH) $(TOP_DONT_USE))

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
	$(call TOP_DEF,2_floorplan,fec_top_floorplan.def)
	$(call TOP_PICTURE,fec_top_floorplan.def,fec_top_floorplan.png,0)
	$(call TOP_PICTURE,fec_top_floorplan.def,fec_top_grid.png,1)
	echo $(TOP_FLOORPLAN_HASH) > $@

# placement
TOP_PLACE_INPUTS := $(wildcard flow/top/place.mk flow/top/place_timing.tcl tools/hooks/triage.tcl)
TOP_PLACE_HASH := $(call stage_hash,$(TOP_PLACE_INPUTS),$(TOP_FLOORPLAN_HASH))

.PHONY: top-place
top-place: $(TOP_BUILD)/place.stamp

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.stamp \
    $(call stage_stale,$(TOP_PLACE_HASH),$(TOP_BUILD)/place.stamp,$(TOP_BUILD)/fec_top_placed.def)
	rm -f $@ $(TOP_RESULTS)/3_* $(TOP_BUILD)/fec_top_placed.def
	$(TOP_LAYOUT) do-place
	$(call TOP_DEF,3_place,fec_top_placed.def)
	$(call TOP_PICTURE,fec_top_placed.def,fec_top_placed.png,0)
	echo $(TOP_PLACE_HASH) > $@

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
