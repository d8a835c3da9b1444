# Starnberg-FEC build: reference model, testbench, flow of both levels and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/engine.mk
include flow/top.mk

include tools/xprop.mk
include tools/reset.mk
include tools/checks.mk
include tools/eqcheck.mk
include tools/scan.mk
include tools/gate_run.mk
include tools/flat.mk
include tools/handoff.mk
include tools/clock_stages.mk
include flow/hold.mk
include flow/engine_measure.mk
include flow/power.mk

.PHONY: all model cases check-model function early floorplan-check ci signoff

all: engine-place top-place

# reference model and protocol models
model:
	bash formal/run.sh

cases:
	python3 model/compile.py --cases tests/cases

check-model:
	python3 model/compile.py --check

# testbench, coverage and mutants through sign-off
function:
	signoff lock
	signoff run signoff/fec_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/fec_top.function
	signoff run signoff/fec_engine.toml --only lock,design,bench --out build/signoff/fec_engine.function

# constraints and taps on the placed databases
early: engine-place top-place
	signoff run signoff/fec_engine.toml --early $(ENGINE_BUILD)/fec_engine_placed.def --out build/signoff/fec_engine.early
	signoff run signoff/fec_top.toml --early $(TOP_BUILD)/fec_top_placed.def --out build/signoff/fec_top.early

# checks of the final layouts, and their equivalence with the RTL
.PHONY: flow-check eqcheck
flow-check: engine-flow-check top-flow-check

eqcheck: engine-eqcheck top-eqcheck

ci:
	bash scripts/ci.sh

# Both levels are built to GDS from the committed files, then the command signs off both, and the
# project's own checks follow on the final netlists. Every step runs, and any failure fails the target. The top is built in a
# make of its own once the engine's views exist, since the top's stages choose between those
# views and the provisional ones when make reads them.
# SIGNOFF_FLAGS passes options to both sign-off runs, for example --release or --record.
OWN_CHECKS := scan-shift gate-run flat-timing vt-share xprop reset-random power-off-checks flow-check eqcheck \
  top-scan-en-delay
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory engine-views
	$(MAKE) --no-print-directory top-final
	@status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/fec_engine.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/fec_top.toml || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	exit $$status
