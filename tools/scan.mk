# Scan shift simulation of the final netlists of both levels in the simulator
# Include after tools/tools.mk, or run alone with make -f tools/scan.mk.

POPPY ?= poppy
SCAN_BUILD ?= build/scan_shift
SCAN_TIMEOUT := 900
SCAN_THREADS := 2

SCAN_ENGINE_NETLIST ?= build/fec_engine/flow/results/asap7/fec_engine/base/6_final.v
SCAN_TOP_NETLIST ?= build/fec_top/flow/results/asap7/fec_top/base/6_final.v

# library cells
# The Liberty gives the trace its pin directions and functions. The corner does not matter.
SCAN_ASAP7 := $(FLOW_HOME)/platforms/asap7
SCAN_LIBS := $(foreach vt,RVT LVT, \
  $(SCAN_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SCAN_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SCAN_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SCAN_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SCAN_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(SCAN_ASAP7)/lib/NLDM/fakeram_256x128.lib

SCAN_PREPARE = python3 scripts/scan_shift.py prepare $(addprefix --liberty ,$(SCAN_LIBS)) \
  --cell-models $(SCAN_ASAP7)/verilog/stdcell --model tb/models/fakeram_256x128.sv --package rtl/fec_pkg.sv \
  --synchronizer rtl/common/fec_sync.sv --synchronizer rtl/common/fec_reset_sync.sv --seed 1

SCAN_ENGINE_ARGS = --top fec_engine --bench scripts/scan/engine_tb.sv \
  $(addprefix --rtl ,$(wildcard rtl/engine/*.sv))
# The top's run goes on after the flush with two capture cycles at scan_en 0, in which scan_out
# must read 0 on every chain, each followed by an unload, first bit included. The second capture
# comes from a state chosen so that every chain's last flop captures a 1, which shows each gate
# open again after scan_en rises.
SCAN_TOP_ARGS = --top fec_top --block $(SCAN_ENGINE_NETLIST) --bench scripts/scan/top_tb.sv --captures 2 \
  $(addprefix --rtl ,$(wildcard rtl/top/*.sv))

# One level: trace and stimulus, the simulator's run, then the check, which sets the result.
# The arguments are the folder, the netlist, the bench module and the level's arguments.
scan_level = rm -rf $(SCAN_BUILD)/$(1) && mkdir -p $(SCAN_BUILD)/$(1) && \
  $(SCAN_PREPARE) --netlist $(2) $(4) --out $(SCAN_BUILD)/$(1) > $(SCAN_BUILD)/$(1)/prepare.log 2>&1 \
    || { cat $(SCAN_BUILD)/$(1)/prepare.log; exit 2; }; \
  timeout $(SCAN_TIMEOUT) $(POPPY) sim -f $(SCAN_BUILD)/$(1)/bench.f --top $(3) -nospecify --threads $(SCAN_THREADS) \
    --seed 1 > $(SCAN_BUILD)/$(1)/sim.log 2>&1 || { grep -v warning $(SCAN_BUILD)/$(1)/sim.log | tail -20; \
    echo "scan shift $(1): the simulator failed or timed out"; exit 2; }; \
  python3 scripts/scan_shift.py check --out $(SCAN_BUILD)/$(1) > $(SCAN_BUILD)/$(1)/report.txt; status=$$?; \
  cat $(SCAN_BUILD)/$(1)/report.txt; exit $$status

.PHONY: scan-shift scan-shift-engine scan-shift-top scan-shift-break scan-shift-top-break

scan-shift: scan-shift-engine scan-shift-top

scan-shift-engine:
	@$(call scan_level,engine,$(SCAN_ENGINE_NETLIST),scan_shift_engine_tb,$(SCAN_ENGINE_ARGS))

scan-shift-top:
	@$(call scan_level,top,$(SCAN_TOP_NETLIST),scan_shift_top_tb,$(SCAN_TOP_ARGS))

# bad inputs
# Copies of the engine netlist with the SI pins of two flops on chains 0 and 1 swapped, with one
# SI pin cut, and with one flop's clock tied low. The trace cannot see the last fault, so only the
# simulation finds it. The target passes only when the check finds a fault in each (exit 1).
SCAN_BREAKS := swap cut clock

scan-shift-break: scan-shift-engine
	@mkdir -p $(SCAN_BUILD)/broken
	@for mode in $(SCAN_BREAKS); do \
	  python3 scripts/scan_shift.py break --netlist $(SCAN_ENGINE_NETLIST) --chains $(SCAN_BUILD)/engine/chains.txt \
	    --mode $$mode --out $(SCAN_BUILD)/broken/fec_engine_$$mode.v || exit 2; \
	  ( $(call scan_level,engine_$$mode,$(SCAN_BUILD)/broken/fec_engine_$$mode.v,scan_shift_engine_tb,$(SCAN_ENGINE_ARGS)) ); \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "scan shift: the $$mode copy gave exit $$status, not a fault"; exit 1; fi; \
	  echo "scan shift: the $$mode copy failed, as it must"; \
	done

# Copies of the top netlist with the scan_en input of one scan_out gate tied to 0, on an engine
# chain whose last flop captures 0 from the first state and on one of the top's own chains. The
# target passes only when the check fails (exit 1) on that chain alone and its unload never shows
# a 1 as the first bit.
SCAN_GATE_BREAKS := 5 25

scan-shift-top-break: scan-shift-top
	@mkdir -p $(SCAN_BUILD)/broken
	@for chain in $(SCAN_GATE_BREAKS); do \
	  log=$(SCAN_BUILD)/broken/top_gate$$chain.log; \
	  python3 scripts/scan_shift.py break --netlist $(SCAN_TOP_NETLIST) --mode gate --chain $$chain \
	    --out $(SCAN_BUILD)/broken/fec_top_gate$$chain.v || exit 2; \
	  ( $(call scan_level,top_gate$$chain,$(SCAN_BUILD)/broken/fec_top_gate$$chain.v,scan_shift_top_tb,$(SCAN_TOP_ARGS)) ) \
	    > $$log 2>&1; \
	  status=$$?; \
	  grep -E 'FAULT|FAIL' $$log; \
	  if [ $$status -ne 1 ]; then tail -20 $$log; echo "scan shift: the gate $$chain copy gave exit $$status, not a fault"; exit 1; fi; \
	  if grep -E '^scan_out\[[0-9]+\] .*FAIL' $$log | grep -v "^scan_out\[$$chain\] "; then \
	    echo "scan shift: the gate $$chain copy failed on other chains too"; exit 1; fi; \
	  if ! grep -q "^scan_out\[$$chain\] .*never a 1" $$log; then \
	    echo "scan shift: the unload of the gate $$chain copy did not miss its first-bit 1"; exit 1; fi; \
	  echo "scan shift: the copy with the gate of scan_out[$$chain] held closed failed, as it must"; \
	done
