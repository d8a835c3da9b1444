# First resets at their minimum length from random two-state starts of fec_top
# Include from the Makefile, whose recipes run in bash.

POPPY ?= poppy
RESET_RANDOM_BUILD ?= build/reset_random
RESET_RANDOM_TESTS ?= reset_core reset_both
RESET_RANDOM_SEEDS ?= 1 2 3

# The simulator keeps about two cores busy even with one thread, so two runs side by side take four.
RESET_RANDOM_THREADS ?= 1
RESET_RANDOM_JOBS ?= 2
RESET_RANDOM_TIMEOUT := 600

# The recipe puts each start seed in $$seed. RESET_RANDOM_START= runs every seed from the
# simulator's own four-state start, and RESET_RANDOM_PLUSARGS adds plusargs such as a bench fault.
RESET_RANDOM_START ?= --two-state=random:$$seed --two-state-module fec_top
RESET_RANDOM_PLUSARGS ?=

# The simulator's seed stays at 1, so the start state is the only thing that differs between seeds.
reset_random_run = log=$(RESET_RANDOM_BUILD)/$$test.$$seed.log; rm -f $$log $${log%.log}.exit; \
  begin=$$(date +%s%N); \
  timeout $(RESET_RANDOM_TIMEOUT) $(POPPY) sim -f tb/bench.f --top fec_top_tb --seed 1 \
    --threads $(RESET_RANDOM_THREADS) --build-threads $(RESET_RANDOM_THREADS) $(RESET_RANDOM_START) \
    +test=$$test $(RESET_RANDOM_PLUSARGS) +period_ns=0.709 > $$log 2>&1; \
  echo "$$? $$(( ($$(date +%s%N) - begin) / 1000000 ))" > $${log%.log}.exit

.PHONY: reset-random

reset-random:
	@mkdir -p $(RESET_RANDOM_BUILD)
	@for test in $(RESET_RANDOM_TESTS); do \
	  for seed in $(RESET_RANDOM_SEEDS); do \
	    while [ $$(jobs -pr | wc -l) -ge $(RESET_RANDOM_JOBS) ]; do wait -n; done; \
	    ( $(reset_random_run) ) & \
	  done; \
	done; \
	wait

# verdicts
# A run passes on exit 0 with BENCH PASS in its log. The bench prints the outputs before the first
# reset (reset_core) or before the first clock edge (reset_both), and these must differ between
# every two seeds of a test.
	@status=0; \
	for test in $(RESET_RANDOM_TESTS); do \
	  rm -f $(RESET_RANDOM_BUILD)/$$test.start; \
	  for seed in $(RESET_RANDOM_SEEDS); do \
	    log=$(RESET_RANDOM_BUILD)/$$test.$$seed.log; \
	    code=none; milliseconds=0; \
	    [ -s $${log%.log}.exit ] && read code milliseconds < $${log%.log}.exit; \
	    seconds=$$(printf '%d.%d' $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100))); \
	    if [ ! -s $$log ]; then result="FAIL, no log"; \
	    elif [ "$$code" = 124 ]; then result="FAIL, timed out after $(RESET_RANDOM_TIMEOUT) s"; \
	    elif [ "$$code" != 0 ]; then result="FAIL, exit $$code"; \
	    elif ! grep -qx "BENCH PASS" $$log; then result="FAIL, no BENCH PASS"; \
	    else result=pass; fi; \
	    [ "$$result" = pass ] || status=1; \
	    verdict=$$(grep -m 1 "^BENCH " $$log 2>/dev/null); \
	    start=$$(sed -n "s/^outputs before [^:]*: //p" $$log 2>/dev/null | head -1); \
	    echo "reset-random $$test seed $$seed: $$result ($$seconds s) $${verdict:-no verdict}"; \
	    echo "  start state: $${start:-not printed}"; \
	    [ -n "$$start" ] && echo "$$start" >> $(RESET_RANDOM_BUILD)/$$test.start; \
	  done; \
	  seeds=$$(echo $(RESET_RANDOM_SEEDS) | wc -w); \
	  distinct=$$(sort -u $(RESET_RANDOM_BUILD)/$$test.start 2>/dev/null | wc -l); \
	  printed=$$(cat $(RESET_RANDOM_BUILD)/$$test.start 2>/dev/null | wc -l); \
	  if [ $$printed -eq $$seeds ] && [ $$distinct -eq $$seeds ]; then \
	    echo "reset-random $$test: start states differ ($$distinct of $$seeds seeds)"; \
	  else \
	    echo "reset-random $$test: FAIL, $$distinct distinct start states in $$printed printed of $$seeds seeds"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
