# Four-state runs in the simulator, and the clamp checks of the top's final netlist
# Include after tools/tools.mk, or run alone with make -f tools/xprop.mk.

POPPY ?= poppy
XPROP_BUILD ?= build/checks/xprop
XPROP_TIMEOUT := 900

# Each run must end in its bench's summary line, so a crash or a time-out fails as well.
xprop_run = mkdir -p $(XPROP_BUILD) && \
  timeout $(XPROP_TIMEOUT) $(POPPY) sim -f tb/xprop/$(1).f --top xprop_$(1)_tb --seed 1 --threads 2 $(2) \
    > $(XPROP_BUILD)/$(1).log 2>&1 || { grep -v warning $(XPROP_BUILD)/$(1).log | head -40; exit 1; }; \
  grep "^xprop $(1) run:" $(XPROP_BUILD)/$(1).log || { echo "xprop $(1): no summary line"; exit 1; }

.PHONY: xprop xprop-clamp xprop-clamp-break xprop-reset xprop-engine

xprop: xprop-clamp xprop-reset xprop-engine

# Registers start at 0 in the clamp run, so the unknown engine outputs are the only unknown source.
xprop-clamp:
	$(call xprop_run,clamp,--x-initial 0 +vcd=$(XPROP_BUILD)/clamp.vcd)
	python3 tb/xprop/check_unknown.py $(XPROP_BUILD)/clamp.vcd @tb/xprop/clamp_check.args

# A copy of the station RTL whose status clamps pass whatever the clamp flop holds. The target
# passes only when the bench or the VCD check finds the fault (exit 1) and the run finished.
XPROP_BROKEN := $(XPROP_BUILD)/broken

xprop-clamp-break:
	@mkdir -p $(XPROP_BROKEN)
	@sed "/) u_clamp_status (/,/);/ s/\.pass(clamp_open)/.pass(1'b1)/" rtl/top/fec_station.sv > $(XPROP_BROKEN)/fec_station.sv
	@test "$$(grep -c "pass(1'b1)" $(XPROP_BROKEN)/fec_station.sv)" = 1 || { echo "xprop clamp break: the copy is not as meant"; exit 2; }
	@sed "s#^rtl/top/fec_station.sv#$(XPROP_BROKEN)/fec_station.sv#" tb/xprop/clamp.f > $(XPROP_BROKEN)/clamp.f
	@timeout $(XPROP_TIMEOUT) $(POPPY) sim -f $(XPROP_BROKEN)/clamp.f --top xprop_clamp_tb --seed 1 --threads 2 --x-initial 0 \
	  +vcd=$(XPROP_BROKEN)/clamp.vcd > $(XPROP_BROKEN)/clamp.log 2>&1; simulator=$$?; \
	grep "^xprop clamp run:" $(XPROP_BROKEN)/clamp.log || { tail -20 $(XPROP_BROKEN)/clamp.log; exit 2; }; \
	grep -m 4 "ERROR" $(XPROP_BROKEN)/clamp.log; \
	python3 tb/xprop/check_unknown.py $(XPROP_BROKEN)/clamp.vcd @tb/xprop/clamp_check.args --limit 6; checker=$$?; \
	if [ $$checker -eq 2 ]; then exit 1; fi; \
	if [ $$simulator -eq 0 ] && [ $$checker -eq 0 ]; then echo "xprop clamp break: the broken station passed"; exit 1; fi; \
	echo "xprop clamp break: the broken station failed, as it must"

xprop-reset:
	$(call xprop_run,reset,)

xprop-engine:
	$(call xprop_run,engine,)

# clamp checks of the final top netlist
# POWER_OFF_NETLIST names the netlist, for example build/snap/top-s4/layout/final.v of a
# sign-off run. The engines in it are black boxes.
POWER_OFF_NETLIST ?= build/fec_top/flow/results/asap7/fec_top/base/6_final.v
POWER_OFF_BUILD ?= build/power_off
POWER_OFF_ASAP7 := $(FLOW_HOME)/platforms/asap7
POWER_OFF_LIBS := $(foreach vt,RVT LVT, \
  $(POWER_OFF_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(POWER_OFF_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(POWER_OFF_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(POWER_OFF_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(POWER_OFF_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The top never reads sts_sched_valid, so that output alone may be left without a clamp.
POWER_OFF_CLAMPS = python3 scripts/check_clamps.py $(1) $(addprefix --liberty ,$(POWER_OFF_LIBS)) \
  --engine-ports rtl/engine/fec_engine.sv --package rtl/fec_pkg.sv --engines 6 --unloaded sts_sched_valid

# Broken copies: engine 2's sts_busy clamp removed with its output joined to the engine pin,
# engine 4's out_valid clamp with its enable tied to 1, and engine 1's sts_busy clamp enabled by
# station 3. Every clamp is on in the four-state run, so that run cannot see the last one.
POWER_OFF_BREAKS := remove:g_station[2].u_station.u_clamp_status.g_bit[0].u_and \
  enable:g_station[4].u_station.u_clamp_out.g_bit[128].u_and
POWER_OFF_DONOR := g_station[3].u_station.u_clamp_status.g_bit[0].u_and
power_off_copy = python3 tb/xprop/netlist.py break --netlist $(POWER_OFF_NETLIST) --mode $(1) --instance "$(2)" \
  --donor "$(POWER_OFF_DONOR)" --out $(POWER_OFF_BUILD)/broken/fec_top_$(1).v

.PHONY: power-off-checks clamp-check clamp-check-break xprop-clamp-netlist xprop-clamp-netlist-break

power-off-checks: clamp-check xprop-clamp-netlist

clamp-check:
	@mkdir -p $(POWER_OFF_BUILD)/clamps
	@$(POWER_OFF_CLAMPS) $(POWER_OFF_NETLIST) --nets $(POWER_OFF_BUILD)/clamps/nets.txt \
	  > $(POWER_OFF_BUILD)/clamps/report.txt; status=$$?; cat $(POWER_OFF_BUILD)/clamps/report.txt; exit $$status

# The target passes only when the check finds the fault in each copy (exit 1).
clamp-check-break:
	@mkdir -p $(POWER_OFF_BUILD)/broken
	@for entry in $(POWER_OFF_BREAKS) foreign:g_station[1].u_station.u_clamp_status.g_bit[0].u_and; do \
	  mode=$${entry%%:*}; instance=$${entry#*:}; \
	  $(call power_off_copy,$$mode,$$instance) || exit 2; \
	  $(POWER_OFF_CLAMPS) $(POWER_OFF_BUILD)/broken/fec_top_$$mode.v > $(POWER_OFF_BUILD)/broken/clamps_$$mode.txt; \
	  status=$$?; grep -v "^  unloaded:" $(POWER_OFF_BUILD)/broken/clamps_$$mode.txt | grep -v ", 0 unclamped,"; \
	  if [ $$status -ne 1 ]; then echo "clamp check: the $$mode copy gave exit $$status, not a fault"; exit 1; fi; \
	  echo "clamp check: the $$mode copy failed, as it must"; \
	done

# four-state run of the netlist
# Each engine is the stand-in that drives X on every output. The nets file of the good netlist
# names the engine output nets, which carry the X, and the clamp output and enable nets, which
# must hold 0. The broken copies are judged with the good netlist's file, so that a joined net
# cannot drop out of the check. Sequential tables start at 1, which is a stored 0 in the kit's
# flops because they keep the complement.
# exit 0 pass, 1 an unknown or a clamp not at 0, 2 the run did not finish
xprop_netlist = mkdir -p $(1) && \
  timeout $(XPROP_TIMEOUT) $(POPPY) sim $(POWER_OFF_BUILD)/netlist/cells.v -f tb/xprop/clamp_netlist.f $(2) \
    --top xprop_clamp_tb -D XPROP_NETLIST -nospecify --x-initial 0 -initreg 1 --seed 1 --threads 2 \
    +vcd=$(1)/clamp.vcd > $(1)/sim.log 2>&1; simulator=$$?; \
  grep "^xprop clamp run:" $(1)/sim.log || { grep -v warning $(1)/sim.log | tail -20; \
    echo "xprop clamp netlist: the simulator gave exit $$simulator and no summary line"; exit 2; }; \
  grep -m 10 "ERROR\|rror:" $(1)/sim.log; \
  python3 tb/xprop/check_unknown.py $(1)/clamp.vcd @tb/xprop/clamp_netlist_check.args \
    --nets $(POWER_OFF_BUILD)/clamps/nets.txt > $(1)/check.txt; checker=$$?; cat $(1)/check.txt; \
  rm -f $(1)/clamp.vcd; \
  if [ $$checker -eq 2 ]; then exit 2; fi; \
  if [ $$simulator -ne 0 ] || [ $$checker -ne 0 ]; then exit 1; fi

$(POWER_OFF_BUILD)/netlist/cells.v: $(POWER_OFF_NETLIST) tb/xprop/netlist.py
	python3 tb/xprop/netlist.py cells --netlist $(POWER_OFF_NETLIST) --cell-models $(POWER_OFF_ASAP7)/verilog/stdcell --out $@

xprop-clamp-netlist: clamp-check $(POWER_OFF_BUILD)/netlist/cells.v
	@$(call xprop_netlist,$(POWER_OFF_BUILD)/netlist,$(POWER_OFF_NETLIST))

xprop-clamp-netlist-break: clamp-check $(POWER_OFF_BUILD)/netlist/cells.v
	@mkdir -p $(POWER_OFF_BUILD)/broken
	@for entry in $(POWER_OFF_BREAKS); do \
	  mode=$${entry%%:*}; instance=$${entry#*:}; \
	  $(call power_off_copy,$$mode,$$instance) || exit 2; \
	  ( $(call xprop_netlist,$(POWER_OFF_BUILD)/broken/xprop_$$mode,$(POWER_OFF_BUILD)/broken/fec_top_$$mode.v) ); \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "xprop clamp netlist: the $$mode copy gave exit $$status, not a fault"; exit 1; fi; \
	  echo "xprop clamp netlist: the $$mode copy failed, as it must"; \
	done
