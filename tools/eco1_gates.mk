# Functional runs of the patched testbench on the ECO 1 top netlist with the engine netlists
# Include after tools/tools.mk, or run alone with make -f tools/eco1_gates.mk.

POPPY ?= poppy
ECO1_GATE_BUILD ?= build/eco1_gate_run
ECO1_GATE_TOP_NETLIST ?= build/fec_top/flow/results/asap7/fec_top/eco1/6_final.v
ECO1_GATE_ENGINE_NETLIST ?= build/fec_engine/flow/results/asap7/fec_engine/base/6_final.v
ECO1_GATE_TESTS ?= workload power
ECO1_GATE_THREADS := 2
ECO1_GATE_TIMEOUT := 600

# The kit's flops start unknown, and ECO1_GATE_SIM_ARGS='-initreg 0' starts them at 0, so that a
# netlist without the gates shows known values on scan_out rather than unknowns.
ECO1_GATE_SIM_ARGS ?=

# The bench is taken from a copy of rtl/, tb/ and constraints/ with every patch of eco/ applied, so
# its scan_out_low rule checks every scan_out bit while scan_en is 0. The engines run as their
# final netlist, so that the engine chains reach the top's gates as they do on the chip. A run of
# both netlists takes 5 to 15 s in the simulator, about as long as with the engine RTL (workload
# 9 s against 7 s).
ECO1_GATE_SRC := $(ECO1_GATE_BUILD)/src
ECO1_GATE_CELLS := $(ECO1_GATE_BUILD)/cells.v

.PHONY: eco1-gate-run

eco1-gate-run:
	@rm -rf $(ECO1_GATE_SRC) && mkdir -p $(ECO1_GATE_SRC)
	@cp -r rtl tb constraints $(ECO1_GATE_SRC)/
	@for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -p1 --forward --batch --quiet -d $(ECO1_GATE_SRC) < $$patch || { echo "$$patch does not apply"; exit 2; }; \
	done
	@python3 scripts/scan_shift.py models --netlist $(ECO1_GATE_TOP_NETLIST) --netlist $(ECO1_GATE_ENGINE_NETLIST) \
	  --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(ECO1_GATE_CELLS) || exit 2
	@{ echo $(ECO1_GATE_CELLS); \
	  echo $(ECO1_GATE_SRC)/tb/models/fakeram_256x128.sv; \
	  echo $(ECO1_GATE_SRC)/rtl/fec_pkg.sv; \
	  echo $(ECO1_GATE_ENGINE_NETLIST); \
	  echo $(ECO1_GATE_TOP_NETLIST); \
	  grep '^tb/fec_' $(ECO1_GATE_SRC)/tb/bench.f | sed 's#^#$(ECO1_GATE_SRC)/#'; } > $(ECO1_GATE_BUILD)/gates.f

# A run passes on exit 0 with BENCH PASS, and only if scan_out_low was checked and never failed.
	@status=0; \
	for test in $(ECO1_GATE_TESTS); do \
	  log=$(ECO1_GATE_BUILD)/$$test.log; \
	  begin=$$(date +%s); \
	  timeout $(ECO1_GATE_TIMEOUT) $(POPPY) sim -f $(ECO1_GATE_BUILD)/gates.f --top fec_top_tb -nospecify --seed 1 \
	    --threads $(ECO1_GATE_THREADS) --build-threads $(ECO1_GATE_THREADS) $(ECO1_GATE_SIM_ARGS) \
	    +test=$$test +period_ns=0.709 > $$log 2>&1; \
	  code=$$?; seconds=$$(( $$(date +%s) - begin )); \
	  scan=$$(grep -m 1 "^assertion scan_out_low:" $$log); \
	  if [ $$code = 124 ]; then result="FAIL, timed out after $(ECO1_GATE_TIMEOUT) s"; \
	  elif [ $$code != 0 ]; then result="FAIL, exit $$code"; \
	  elif ! grep -qx "BENCH PASS" $$log; then result="FAIL, no BENCH PASS"; \
	  elif ! echo "$$scan" | grep -q ": [1-9][0-9]* checked, 0 failed"; then result="FAIL, scan_out_low not checked"; \
	  else result=pass; fi; \
	  [ "$$result" = pass ] || status=1; \
	  echo "eco1-gate-run $$test: $$result ($$seconds s)"; \
	  echo "  $${scan:-no scan_out_low line}"; \
	  grep -m 1 "^BENCH " $$log | sed 's/^/  /'; \
	done; \
	exit $$status
