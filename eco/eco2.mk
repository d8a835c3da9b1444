# fec_top ECO 2: the scan_out gates beside their port buffers, and scan_en to them on a repeater
# branch of its own, on release 1.2's routed top
# Include after flow/top.mk. Release 1.2's RTL, testbench, constraints and flow scripts stay as
# they are, and make still builds release 1.2's top as the ECO's start. The ECO changes no logic,
# so its netlist is compared with the same RTL. The stage edits a copy of release 1.2's final
# database and writes it as the fill stage of its own flow variant, from which the flow's final
# report, DEF, netlist, extraction and GDS follow as for any layout.

ECO2_BUILD := build/fec_top_eco2
ECO2_VARIANT := eco2
ECO2_RESULTS := $(TOP_WORK)/results/asap7/fec_top/$(ECO2_VARIANT)
ECO2_REPORTS := $(TOP_WORK)/reports/asap7/fec_top/$(ECO2_VARIANT)
ECO2_LOGS := $(TOP_WORK)/logs/asap7/fec_top/$(ECO2_VARIANT)
ECO2_SDC := $(TOP_SDC)
ECO2_FILL_CELLS := $(foreach vt,R L,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# One BUFx4f a 100 um pitch carries scan_en along the strip above the regions, and a BUFx6f at
# the end drives the 28 gates. A new or moved cell may land at most 20 um from where the script
# puts it, in the sites that taking out fill and decap within 6 um leaves free.
#
# One twin swap keeps the hold goal of 5 ps at FF. Without it the changed layout (run eco2-a)
# reads +4.85 ps from m_axis_tready into u_egress_port.u_port.in_ready: the dead scan_en wires
# that go took coupling capacitance off the long clock nets (clk_west_2 0.65 fF less), the west
# port leaf clocks 1.3 ps earlier, and sign-off launches the input ports from the earliest
# register. _074154_, an LVT inverter on that hold path, becomes its RVT twin: +0.9 ps of hold
# there, and the setup it costs (u_egress_port.u_port.entry_valid[1], 18.2 to 14.6 ps at SS) stays
# above the goal of 10 ps.
ECO2_SETTINGS := ECO_REPEATER=BUFx4f_ASAP7_75t_R ECO_DRIVER=BUFx6f_ASAP7_75t_R ECO_PITCH_UM=100 \
  ECO_MAX_MOVE_UM=20 ECO_WINDOW_UM=6 ECO_SWAPS="_074154_ INVx2_ASAP7_75t_R"
ECO2_LAYOUT_INPUTS := $(wildcard eco/eco2.mk eco/eco2.tcl eco/route_checks.tcl eco/frozen_except.py signoff/fec_top_eco2.toml flow/top/global_route_layers.tcl)
ECO2_LAYOUT_HASH := $(call stage_hash,$(ECO2_LAYOUT_INPUTS) $(TOP_ENGINE_GDS),$(TOP_FINAL_HASH) $(ECO2_SETTINGS) $(ECO2_FILL_CELLS))

.PHONY: eco2-layout
eco2-layout: $(ECO2_BUILD)/layout.stamp

$(ECO2_BUILD)/layout.stamp: $(TOP_BUILD)/final.stamp \
    $(call stage_stale,$(ECO2_LAYOUT_HASH),$(ECO2_BUILD)/layout.stamp,$(ECO2_BUILD)/fec_top_eco2_final.gds)
	rm -rf $@ $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS) $(TOP_WORK)/objects/asap7/fec_top/$(ECO2_VARIANT) $(ECO2_BUILD)/fec_top_eco2_final.*
	mkdir -p $(ECO2_RESULTS) $(ECO2_BUILD)
	$(ECO2_SETTINGS) ECO_START=$(TOP_RESULTS)/6_final.odb ECO_OUT=$(ECO2_RESULTS) \
	  FILL_CELLS="$(ECO2_FILL_CELLS)" TOP_SETTINGS_DIR=flow/top \
	  $(TOP_LAYOUT_RUN) eco/eco2.tcl > $(ECO2_BUILD)/eco.log 2>&1 || { tail -20 $(ECO2_BUILD)/eco.log; exit 1; }
	grep -h "^eco2.tcl: [^u]" $(ECO2_BUILD)/eco.log
	cp $(ECO2_RESULTS)/eco2_changes.txt $(ECO2_BUILD)/eco2_changes.txt
	python3 eco/frozen_except.py $(ECO2_BUILD)/eco2_changes.txt signoff/fec_top_eco2.toml --check
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(TOP_LAYOUT) FLOW_VARIANT=$(ECO2_VARIANT) SDC_FILE=$(CURDIR)/$(ECO2_SDC) TOP_SDC=$(CURDIR)/$(ECO2_SDC) do-6_report do-gds \
	  > $(ECO2_BUILD)/final.log 2>&1 || { tail -20 $(ECO2_BUILD)/final.log; exit 1; }
	head -6 $(ECO2_REPORTS)/6_top_final_timing.rpt
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_BUILD)/fec_top_eco2_final.def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_BUILD)/fec_top_eco2_final.gds
	$(call TOP_PICTURE,../fec_top_eco2/fec_top_eco2_final.def,../fec_top_eco2/fec_top_eco2_final.png,0)
	echo $(ECO2_LAYOUT_HASH) > $@

# sign-off on the ECO's layout while working, and in CI: constraints and taps, and the change
# against release 1.2
.PHONY: eco2-early eco2-frozen
eco2-early: $(ECO2_BUILD)/layout.stamp
	signoff run signoff/fec_top_eco2.toml --early $(ECO2_BUILD)/fec_top_eco2_final.def --out build/signoff/fec_top_eco2.early

eco2-frozen: $(ECO2_BUILD)/layout.stamp
	signoff run signoff/fec_top_eco2.toml --only frozen --out build/signoff/fec_top_eco2.frozen

# scan_en to scan_out of every bit, split at its gate, on release 1.2's layout and on ECO 2's
ECO2_SPLIT := $(ECO2_BUILD)/scan_en_split

.PHONY: eco2-scan-en-split
eco2-scan-en-split: $(ECO2_BUILD)/layout.stamp
	rm -rf $(ECO2_SPLIT) && mkdir -p $(ECO2_SPLIT)
	$(foreach layout,base $(ECO2_VARIANT),$(foreach corner,SS FF, \
	  CHECK_CORNER=$(corner) CHECK_LIBS="$(strip $(if $(filter SS,$(corner)),$(TOP_CHECK_SLOW_LIBS),$(TOP_CHECK_FAST_LIBS)))" \
	  CHECK_NETLIST=$(TOP_WORK)/results/asap7/fec_top/$(layout)/6_final.v \
	  CHECK_SPEF=$(TOP_WORK)/results/asap7/fec_top/$(layout)/6_final_timing.spef \
	  CHECK_OUT=$(ECO2_SPLIT)/$(layout)_$(corner).txt \
	  $(STA) -threads 1 -no_init -no_splash -exit eco/scan_en_split.tcl > $(ECO2_SPLIT)/$(layout)_$(corner).log 2>&1 &)) wait
	for file in $(ECO2_SPLIT)/*.txt; do echo $$file; sort -k4 -n -r $$file | head -2; done

# overflow of a full first global route on release 1.2's layout and on ECO 2's
ECO2_OVERFLOW := $(ECO2_BUILD)/overflow

.PHONY: eco2-overflow
eco2-overflow: $(ECO2_BUILD)/layout.stamp
	rm -rf $(ECO2_OVERFLOW) && mkdir -p $(ECO2_OVERFLOW)
	$(foreach layout,base $(ECO2_VARIANT), \
	  ( OVERFLOW_DB=$(TOP_WORK)/results/asap7/fec_top/$(layout)/6_final.odb TOP_SETTINGS_DIR=flow/top \
	    OVERFLOW_REPORT=$(ECO2_OVERFLOW)/$(layout)_congestion.rpt \
	    $(TOP_LAYOUT_RUN) eco/overflow.tcl > $(ECO2_OVERFLOW)/$(layout).log 2>&1 || echo "$(layout) global route exited with $$?" ) &) wait
	for layout in base $(ECO2_VARIANT); do \
	  total=$$(grep -A11 "^Layer  *Resource  *Demand" $(ECO2_OVERFLOW)/$$layout.log | grep "^Total"); \
	  routed=$$(grep -o "Routed nets: [0-9]*" $(ECO2_OVERFLOW)/$$layout.log); \
	  [ -n "$$total" ] && [ "$$routed" != "Routed nets: 0" ] || { echo "$$layout: no usage table or no net routed"; exit 1; }; \
	  echo "$$layout: $$routed; $$total"; done
