# Team tools: commands, options and the content-hash stage logic

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Runs must repeat exactly, so every tool gets the same fixed thread count.
TOOL_THREADS := 8

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | tail -1)

# stage stamps
# A stage reruns when the hash of its inputs differs from the one in its stamp, whatever the
# files' dates. The hash covers the file names, their content, the tool versions and the
# settings given as the second argument.
stage_hash = $(firstword $(shell { printf '%s\n' '$(TOOL_VERSIONS)' '$(strip $(2))' $(1); cat $(1); } | sha256sum))
stage_stale = $(if $(and $(filter $(1),$(file <$(2))),$(wildcard $(3))),,stage-force)

.PHONY: stage-force
stage-force:

# synthesis
# The script reads the SYNTH_* variables that a level's rule exports.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(GATESYN) --run-record $(1)/run.json $(SYNTH_SCRIPT)
SYNTH_THREADS := $(TOOL_THREADS)

# layout
# The router takes OpenROAD's command line and Tcl, so the flow's makefile runs on it.
LAYOUT_EXE := $(shell command -v $(LAYPNR))
LAYOUT_RUN = $(LAYPNR) -threads $(TOOL_THREADS) -exit -no_init
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) \
  LAYOUT_TRIAGE_TCL=$(CURDIR)/tools/hooks/triage.tcl

# fec_engine clock tree
# The tree builder spends skew on timing unless it is bounded. The engine's port registers must
# stay within 30 ps of the mean arrival at every corner, which leaves 5 ps for routing.
ENGINE_CTS_ARGS := -max_skew 25
