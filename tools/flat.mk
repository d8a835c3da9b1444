# Flat timing of fec_top with its engines, and the SLVT share of both levels
# Include after tools/tools.mk.

FLAT_BUILD := build/flat_timing
FLAT_TIMEOUT := 3600

# Flat timing runs in OpenSTA, the timer that sign-off uses. The router's timer reads an output
# delay with -reference_pin against the reference register's early arrival with the clock
# reconvergence credit, where OpenSTA takes its late arrival, and at the egress outputs that put
# the two 76 ps apart on the same path (-20.1 against +56.6 ps at SS in top-r14).
STA ?= sta
FLAT_THREADS := 4

# sign-off outputs of each level
FLAT_TOP ?= build/signoff/fec_top
FLAT_ENGINE ?= build/signoff/fec_engine
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE)/layout/final.v
FLAT_TOP_DEF ?= $(FLAT_TOP)/layout/final.def
FLAT_ENGINE_DEF ?= $(FLAT_ENGINE)/layout/final.def

# The flow's own results hold one SPEF for every corner. FLAT_TOP_SPEF and FLAT_ENGINE_SPEF name
# such a file in place of OUT/parasitics/CORNER.spef.
flat_spef = $(or $(2),$(1)/parasitics/$(3).spef)

# The top's sign-off run whose port reference and slack the flat run is compared with, the engine
# views that it was timed with, and the top's SDC.
FLAT_SIGNOFF ?= $(FLAT_TOP)
FLAT_ENGINE_VIEWS ?= build/fec_engine/views
FLAT_SDC ?= constraints/fec_top.sdc

# Every threshold flavour is read, so that a netlist with SLVT cells still links.
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach vt,RVT LVT SLVT, \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(FLAT_LIB_DIR)/fakeram_256x128.lib

# One timing session: corner, results folder, modes, checks, then the variables of that session.
flat_session = FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_MODES="$(3)" FLAT_CHECKS="$(4)" $(5) \
  FLAT_LIBS="$(strip $(call flat_libs,$(1)))" FLAT_SDC=$(FLAT_SDC) FLAT_SIGNOFF=$(FLAT_SIGNOFF) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_spef,$(FLAT_TOP),$(FLAT_TOP_SPEF),$(1)) \
  timeout $(FLAT_TIMEOUT) $(STA) -threads $(FLAT_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
    > $(2)/flat_timing.log 2>&1

# Each corner takes two sessions. The first links the engines as the views that the top was signed
# off with and writes their boundary figures. The second links them flat, checks every mode and
# compares the boundary with the first. A corner passes only with exit 0 of both and the PASS line
# of the second, so that a crash or a time-out fails too.
flat_views = $(FLAT_BUILD)/$(1)/views
flat_log = $(FLAT_BUILD)/$(1)/flat_timing.log
flat_run = { rm -rf $(FLAT_BUILD)/$(1); mkdir -p $(call flat_views,$(1)); \
  $(call flat_session,$(1),$(call flat_views,$(1)),func,$(2),FLAT_ENGINE_VIEW=$(FLAT_ENGINE_VIEWS)/fec_engine_$(1).lib); \
  views=$$?; \
  grep -E '^flat timing $(1)' $(call flat_views,$(1))/flat_timing.log; \
  [ $$views -eq 0 ] && grep -qx 'flat timing $(1): views measured' $(call flat_views,$(1))/flat_timing.log || \
    { echo "flat timing $(1): the view session failed, exit $$views"; tail -5 $(call flat_views,$(1))/flat_timing.log; }; \
  $(call flat_session,$(1),$(FLAT_BUILD)/$(1),$(FLAT_MODES),$(2), \
    FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(call flat_spef,$(FLAT_ENGINE),$(FLAT_ENGINE_SPEF),$(1)) \
    FLAT_VIEW_BOUNDARY=$(call flat_views,$(1))/boundary.tsv); \
  code=$$?; \
  grep -E '^(flat timing|  )' $(call flat_log,$(1)); \
  grep -q '^flat timing $(1): ' $(call flat_log,$(1)) || { echo "flat timing $(1): no verdict, exit $$code"; tail -5 $(call flat_log,$(1)); }; \
  [ $$views -eq 0 ] && [ $$code -eq 0 ] && grep -qx 'flat timing $(1): PASS' $(call flat_log,$(1)); }

.PHONY: flat-timing vt-share

# Setup and hold at every corner. The corners run side by side, each into its own folder, and
# print their lines once all have ended. FLAT_CORNERS names a part of SS, TT and FF, and
# FLAT_MODES a part of the flat session's modes.
FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func off shift
flat_checks = setup hold

flat-timing:
	$(if $(and $(strip $(FLAT_CORNERS)),$(filter-out SS TT FF,$(FLAT_CORNERS))),$(error FLAT_CORNERS takes SS, TT and FF only))
	$(if $(strip $(FLAT_CORNERS)),,$(error FLAT_CORNERS names no corner))
	$(if $(and $(strip $(FLAT_MODES)),$(filter-out func off shift,$(FLAT_MODES))),$(error FLAT_MODES takes func, off and shift only))
	$(if $(strip $(FLAT_MODES)),,$(error FLAT_MODES names no mode))
	@mkdir -p $(FLAT_BUILD); \
	$(foreach corner,$(FLAT_CORNERS),( $(call flat_run,$(corner),$(call flat_checks,$(corner))) ) \
	  > $(FLAT_BUILD)/$(corner).out 2>&1 & pid_$(corner)=$$!;) \
	status=0; \
	$(foreach corner,$(FLAT_CORNERS),wait $$pid_$(corner) || status=1; cat $(FLAT_BUILD)/$(corner).out;) \
	exit $$status

vt-share:
	@mkdir -p $(FLAT_BUILD)
	@python3 scripts/check_vt_share.py --engine-netlist $(FLAT_ENGINE_NETLIST) --engine-def $(FLAT_ENGINE_DEF) \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-def $(FLAT_TOP_DEF) > $(FLAT_BUILD)/vt_share.txt; \
	code=$$?; cat $(FLAT_BUILD)/vt_share.txt; exit $$code
