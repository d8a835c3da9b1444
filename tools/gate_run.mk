# Functional runs of the testbench on the final top netlist with the engine netlists
# Include after tools/tools.mk, or run alone with make -f tools/gate_run.mk.

POPPY ?= poppy
GATE_BUILD ?= build/gate_run
GATE_TOP_NETLIST ?= build/fec_top/flow/results/asap7/fec_top/base/6_final.v
GATE_ENGINE_NETLIST ?= build/fec_engine/flow/results/asap7/fec_engine/base/6_final.v
GATE_TESTS ?= workload power
GATE_THREADS := 2
GATE_TIMEOUT := 600

# The kit's flops start unknown, and GATE_SIM_ARGS='-initreg 0' starts them at 0, so that a
# netlist without the gates shows known values on scan_out rather than unknowns.
GATE_SIM_ARGS ?=

# The bench's scan_out_low rule checks every scan_out bit while scan_en is 0, which only a
# netlist, whose chains drive the gates, can break. The engines run as their final netlist, so
# that the engine chains reach the top's gates as they do on the chip. A run of both netlists
# takes 5 to 15 s in the simulator, about as long as with the engine RTL (workload 9 s against 7 s).
GATE_CELLS := $(GATE_BUILD)/cells.v

.PHONY: gate-run

gate-run:
	@mkdir -p $(GATE_BUILD)
	@python3 scripts/scan_shift.py models --netlist $(GATE_TOP_NETLIST) --netlist $(GATE_ENGINE_NETLIST) \
	  --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(GATE_CELLS) || exit 2
	@{ echo $(GATE_CELLS); \
	  echo tb/models/fakeram_256x128.sv; \
	  echo rtl/fec_pkg.sv; \
	  echo $(GATE_ENGINE_NETLIST); \
	  echo $(GATE_TOP_NETLIST); \
	  grep '^tb/fec_' tb/bench.f; } > $(GATE_BUILD)/gates.f

# A run passes on exit 0 with BENCH PASS, and only if scan_out_low was checked and never failed.
	@status=0; \
	for test in $(GATE_TESTS); do \
	  log=$(GATE_BUILD)/$$test.log; \
	  begin=$$(date +%s); \
	  timeout $(GATE_TIMEOUT) $(POPPY) sim -f $(GATE_BUILD)/gates.f --top fec_top_tb -nospecify --seed 1 \
	    --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) $(GATE_SIM_ARGS) \
	    +test=$$test +period_ns=0.709 > $$log 2>&1; \
	  code=$$?; seconds=$$(( $$(date +%s) - begin )); \
	  scan=$$(grep -m 1 "^assertion scan_out_low:" $$log); \
	  if [ $$code = 124 ]; then result="FAIL, timed out after $(GATE_TIMEOUT) s"; \
	  elif [ $$code != 0 ]; then result="FAIL, exit $$code"; \
	  elif ! grep -qx "BENCH PASS" $$log; then result="FAIL, no BENCH PASS"; \
	  elif ! echo "$$scan" | grep -q ": [1-9][0-9]* checked, 0 failed"; then result="FAIL, scan_out_low not checked"; \
	  else result=pass; fi; \
	  [ "$$result" = pass ] || status=1; \
	  echo "gate-run $$test: $$result ($$seconds s)"; \
	  echo "  $${scan:-no scan_out_low line}"; \
	  grep -m 1 "^BENCH " $$log | sed 's/^/  /'; \
	done; \
	exit $$status
