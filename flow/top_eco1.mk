# fec_top ECO 1: scan_out gated with scan_en on release 1.0's routed top
# Include after flow/top.mk. Release 1.0's sources and layout stay as they are. The patches in
# eco/ are applied to a copy of rtl/, tb/ and constraints/, the patched RTL is synthesized
# again, and the layout stage edits a copy of release 1.0's final database.

ECO1_BUILD := build/fec_top_eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*.f tb/*/*.sv constraints/*.sdc))

# patched copy
ECO1_SOURCES_HASH := $(call stage_hash,$(ECO1_SOURCES) $(ECO1_PATCHES),)

.PHONY: eco1-sources
eco1-sources: $(ECO1_BUILD)/sources.stamp

$(ECO1_BUILD)/sources.stamp: $(call stage_stale,$(ECO1_SOURCES_HASH),$(ECO1_BUILD)/sources.stamp,$(ECO1_SRC)/rtl/top/fec_top.sv)
	rm -rf $(ECO1_SRC) $@
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb constraints $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --forward --batch -d $(ECO1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	echo $(ECO1_SOURCES_HASH) > $@

ECO1_RTL := $(subst rtl/,$(ECO1_SRC)/rtl/,$(TOP_RTL))
ECO1_SDC := $(ECO1_SRC)/constraints/fec_top.sdc

# synthesis of the patched RTL, with the settings of the top's own synthesis
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/fec_top.v
ECO1_SYNTH_HASH := $(call stage_hash,$(SYNTH_SCRIPT) tools/tools.mk $(TOP_ENGINE_SLOW_LIB) $(TOP_ENGINE_LEF),$(ECO1_SOURCES_HASH) $(TOP_SYNTH_SETTINGS))

.PHONY: eco1-synth
eco1-synth: $(ECO1_BUILD)/synth.stamp

$(ECO1_BUILD)/synth.stamp: $(ECO1_BUILD)/sources.stamp $(TOP_ENGINE_LEF) $(TOP_ENGINE_SLOW_LIB) \
    $(call stage_stale,$(ECO1_SYNTH_HASH),$(ECO1_BUILD)/synth.stamp,$(ECO1_NETLIST))
	rm -rf $(ECO1_SYNTH) $@
	mkdir -p $(ECO1_SYNTH)
	SYNTH_TOP=fec_top \
	SYNTH_FILES="$(ECO1_RTL)" \
	SYNTH_SDC=$(ECO1_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_RESETS="rst_n presetn" \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(TOP_TECH_LEF) \
	SYNTH_CELL_LEFS="$(TOP_CELL_LEFS)" \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_OUT=$(ECO1_SYNTH) \
	$(call SYNTH_RUN,$(ECO1_SYNTH)) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	grep -c "u_scan_gate" $(ECO1_NETLIST)
	echo $(ECO1_SYNTH_HASH) > $@

# layout
# The ECO edits a copy of release 1.0's final database and writes it as the fill stage of its
# own flow variant, from which the flow's final report, DEF, netlist and GDS follow as usual.
ECO1_VARIANT := eco1
ECO1_RESULTS := $(TOP_WORK)/results/asap7/fec_top/$(ECO1_VARIANT)
ECO1_REPORTS := $(TOP_WORK)/reports/asap7/fec_top/$(ECO1_VARIANT)
ECO1_LOGS := $(TOP_WORK)/logs/asap7/fec_top/$(ECO1_VARIANT)
ECO1_FILL_CELLS := $(foreach vt,R L,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# The ECO changes no constraint of the flow's own mode, where scan_en is free and scan_out keeps
# its 14 cycles, and no clock tree, so the final report reads release 1.0's SDC as the flow wrote
# it, with the same port reference registers.

# The gates and the scan_en buffer go into the fill within 12 um west of the port buffers.
ECO1_SETTINGS := ECO_WINDOW_UM=12 ECO_ENABLE_BUFFER=BUFx4_ASAP7_75t_R
ECO1_LAYOUT_INPUTS := $(wildcard flow/top_eco1/*.tcl flow/top/global_route_layers.tcl)
ECO1_LAYOUT_HASH := $(call stage_hash,$(ECO1_LAYOUT_INPUTS) $(TOP_ENGINE_GDS),$(ECO1_SYNTH_HASH) $(TOP_FINAL_HASH) $(ECO1_SETTINGS) $(ECO1_FILL_CELLS))

.PHONY: eco1-layout
eco1-layout: $(ECO1_BUILD)/layout.stamp

$(ECO1_BUILD)/layout.stamp: $(ECO1_BUILD)/synth.stamp $(TOP_BUILD)/final.stamp \
    $(call stage_stale,$(ECO1_LAYOUT_HASH),$(ECO1_BUILD)/layout.stamp,$(ECO1_BUILD)/fec_top_eco1_final.gds)
	rm -rf $@ $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS) $(TOP_WORK)/objects/asap7/fec_top/$(ECO1_VARIANT) $(ECO1_BUILD)/fec_top_eco1_final.*
	mkdir -p $(ECO1_RESULTS)
	$(ECO1_SETTINGS) ECO_START=$(TOP_RESULTS)/6_final.odb ECO_NETLIST=$(ECO1_NETLIST) \
	  ECO_OUT=$(ECO1_RESULTS) FILL_CELLS="$(ECO1_FILL_CELLS)" TOP_SETTINGS_DIR=flow/top \
	  $(TOP_LAYOUT_RUN) flow/top_eco1/eco.tcl > $(ECO1_BUILD)/eco.log 2>&1 || { tail -20 $(ECO1_BUILD)/eco.log; exit 1; }
	grep -h "eco.tcl: [0-9s]\|DRC violations\|Number of violations" $(ECO1_BUILD)/eco.log | tail -8
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(TOP_LAYOUT) FLOW_VARIANT=$(ECO1_VARIANT) SDC_FILE=$(CURDIR)/$(ECO1_SDC) TOP_SDC=$(CURDIR)/$(ECO1_SDC) do-6_report do-gds \
	  > $(ECO1_BUILD)/final.log 2>&1 || { tail -20 $(ECO1_BUILD)/final.log; exit 1; }
	head -6 $(ECO1_REPORTS)/6_top_final_timing.rpt
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_BUILD)/fec_top_eco1_final.def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_BUILD)/fec_top_eco1_final.gds
	$(call TOP_PICTURE,../fec_top_eco1/fec_top_eco1_final.def,../fec_top_eco1/fec_top_eco1_final.png,0)
	echo $(ECO1_LAYOUT_HASH) > $@
