# Checks of each level's final layout: two router sessions on the final database, OpenSTA
# sessions for the top's slack, then scripts/check_flow.py judges what they wrote. Include
# after the level makefiles.

CHECK_EXTRACTION_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The sessions may stop on a fault of the layout; the judge then finds their results cut short.
# arguments: 1 level, 2 results folder, then the session's variables
check_sessions = mkdir -p $(2); \
  for part in constraints layout; do \
    $(3) CHECK_OUT=$(2) $(LAYOUT_RUN) flow/checks/$$part.tcl > $(2)/$$part.log 2>&1 \
      || { echo "$(1) $$part session exited with $$?"; tail -5 $(2)/$$part.log; }; \
  done

# fec_engine
# A demonstration of a fault overrides the layout, SDC, router reports, pending list or
# results folder.
ENGINE_CHECKS ?= $(ENGINE_BUILD)/checks
ENGINE_CHECK_LAYOUT ?= $(ENGINE_RESULTS)/6_final.odb
ENGINE_CHECK_SDC ?= $(ENGINE_SDC)
ENGINE_CHECK_ROUTE_LOG ?= $(ENGINE_LOGS)/5_2_route.log
ENGINE_CHECK_ROUTE_REPORT ?= $(ENGINE_REPORTS)/5_route_drc.rpt
ENGINE_CHECK_PENDING ?= signoff/pending

.PHONY: engine-flow-check
engine-flow-check: $(ENGINE_BUILD)/final.stamp
	rm -rf $(ENGINE_CHECKS)
	$(call check_sessions,fec_engine,$(ENGINE_CHECKS), \
	  CHECK_SLOW_LIBS="$(ENGINE_SLOW_LIBS)" CHECK_FAST_LIBS="$(call engine_corner_libs,FF)" \
	  CHECK_LEFS="$(ENGINE_TECH_LEF) $(ENGINE_CELL_LEFS)" CHECK_LAYOUT=$(ENGINE_CHECK_LAYOUT) \
	  CHECK_SDC=$(ENGINE_CHECK_SDC) CHECK_FINAL_SDC=$(ENGINE_RESULTS)/6_final.sdc \
	  CHECK_SPEF=$(ENGINE_RESULTS)/6_final.spef CHECK_EXTRACTION_RULES=$(CHECK_EXTRACTION_RULES))
	python3 scripts/check_flow.py --level fec_engine --checks $(ENGINE_CHECKS) \
	  --route-log $(ENGINE_CHECK_ROUTE_LOG) --route-report $(ENGINE_CHECK_ROUTE_REPORT) \
	  --pending $(ENGINE_CHECK_PENDING) | tee $(ENGINE_CHECKS)/verdict.txt; exit $${PIPESTATUS[0]}

# fec_top
# The layout session checks the database, and OpenSTA times the netlist on the final report's
# own extraction. A second final layout of the top is judged by pointing the variables below at
# its results, SDC and router reports, with a results folder of its own.
TOP_CHECK_RESULTS ?= $(TOP_RESULTS)
TOP_CHECKS ?= $(TOP_BUILD)/checks
TOP_CHECK_LAYOUT ?= $(TOP_CHECK_RESULTS)/6_final.odb
TOP_CHECK_NETLIST ?= $(TOP_CHECK_RESULTS)/6_final.v
TOP_CHECK_SPEF ?= $(TOP_CHECK_RESULTS)/6_final_timing.spef
TOP_CHECK_SDC ?= $(TOP_SDC)
TOP_CHECK_ROUTE_LOG ?= $(TOP_LOGS)/5_2_route.log
TOP_CHECK_ROUTE_REPORT ?= $(TOP_REPORTS)/5_route_drc.rpt
TOP_CHECK_PENDING ?= signoff/pending

TOP_CHECK_SLOW_LIBS := $(TOP_SLOW_LIBS)
TOP_CHECK_FAST_LIBS := $(subst _SS_,_FF_,$(filter-out $(TOP_ENGINE_SLOW_LIB),$(TOP_SLOW_LIBS))) $(TOP_ENGINE_FAST_LIB)
TOP_CHECK_TYPICAL_LIBS := $(subst _SS_,_TT_,$(filter-out $(TOP_ENGINE_SLOW_LIB),$(TOP_SLOW_LIBS))) $(TOP_ENGINE_TYPICAL_LIB)

# Slack in OpenSTA, one session a mode and corner as sign-off times the top. The router's timer
# holds both corners in one session and read the stream ports up to 40 ps worse than sign-off
# (tools/README.rst). The three modes of a corner run side by side, one thread each, and each
# session writes its exit status and seconds beside its results, so that the judge tells a
# crash or a time-out from a figure.
STA ?= sta
CHECK_MODES := func off shift
CHECK_SLACK_TIMEOUT := 1800
# arguments: 1 level, 2 results folder, 3 corner, 4 libraries, 5 netlist, 6 SPEF, 7 SDC
slack_sessions = $(foreach mode,$(CHECK_MODES), \
  ( start=$$(date +%s); \
    CHECK_LEVEL=$(1) CHECK_OUT=$(2) CHECK_MODE=$(mode) CHECK_CORNER=$(3) CHECK_LIBS="$(strip $(4))" \
    CHECK_NETLIST=$(5) CHECK_SPEF=$(6) CHECK_SDC=$(7) timeout $(CHECK_SLACK_TIMEOUT) \
    $(STA) -threads 1 -no_init -no_splash -exit flow/checks/slack.tcl > $(2)/slack_$(mode)_$(3).log 2>&1; \
    echo $$? $$(( $$(date +%s) - start )) > $(2)/slack_$(mode)_$(3).exit ) &) wait

.PHONY: top-flow-check
top-flow-check: $(TOP_BUILD)/final.stamp
	rm -rf $(TOP_CHECKS)
	$(call check_sessions,fec_top,$(TOP_CHECKS), \
	  CHECK_SLOW_LIBS="$(TOP_CHECK_SLOW_LIBS)" CHECK_FAST_LIBS="$(TOP_CHECK_FAST_LIBS)" \
	  CHECK_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" CHECK_LAYOUT=$(TOP_CHECK_LAYOUT) \
	  CHECK_SDC=$(TOP_CHECK_SDC) CHECK_EXTRACTION_RULES=$(CHECK_EXTRACTION_RULES))
	$(call slack_sessions,fec_top,$(TOP_CHECKS),SS,$(TOP_CHECK_SLOW_LIBS),$(TOP_CHECK_NETLIST),$(TOP_CHECK_SPEF),$(TOP_CHECK_SDC))
	$(call slack_sessions,fec_top,$(TOP_CHECKS),FF,$(TOP_CHECK_FAST_LIBS),$(TOP_CHECK_NETLIST),$(TOP_CHECK_SPEF),$(TOP_CHECK_SDC))
	python3 scripts/check_flow.py --level fec_top --checks $(TOP_CHECKS) \
	  --route-log $(TOP_CHECK_ROUTE_LOG) --route-report $(TOP_CHECK_ROUTE_REPORT) \
	  --pending $(TOP_CHECK_PENDING) --slack-modes $(CHECK_MODES) --slack-corners SS FF \
	  | tee $(TOP_CHECKS)/verdict.txt; exit $${PIPESTATUS[0]}

# Clock latency at each level of the top's tree on the final layout, one corner a session, in
# OpenSTA on the final report's extraction. TOP_CHECK_RESULTS and TOP_CHECK_SDC point it at
# another layout.
TOP_LATENCY ?= $(TOP_BUILD)/clock_latency

.PHONY: top-clock-latency
top-clock-latency:
	rm -rf $(TOP_LATENCY) && mkdir -p $(TOP_LATENCY)
	( CHECK_CORNER=SS CHECK_LIBS="$(strip $(TOP_CHECK_SLOW_LIBS))" CHECK_ENGINE_VIEW=$(TOP_ENGINE_SLOW_LIB) \
	  CHECK_NETLIST=$(TOP_CHECK_NETLIST) CHECK_SPEF=$(TOP_CHECK_SPEF) CHECK_SDC=$(TOP_CHECK_SDC) CHECK_OUT=$(TOP_LATENCY) \
	  $(STA) -threads 1 -no_init -no_splash -exit flow/checks/clock_latency.tcl > $(TOP_LATENCY)/SS.log 2>&1 & \
	  CHECK_CORNER=TT CHECK_LIBS="$(strip $(TOP_CHECK_TYPICAL_LIBS))" CHECK_ENGINE_VIEW=$(TOP_ENGINE_TYPICAL_LIB) \
	  CHECK_NETLIST=$(TOP_CHECK_NETLIST) CHECK_SPEF=$(TOP_CHECK_SPEF) CHECK_SDC=$(TOP_CHECK_SDC) CHECK_OUT=$(TOP_LATENCY) \
	  $(STA) -threads 1 -no_init -no_splash -exit flow/checks/clock_latency.tcl > $(TOP_LATENCY)/TT.log 2>&1 & \
	  CHECK_CORNER=FF CHECK_LIBS="$(strip $(TOP_CHECK_FAST_LIBS))" CHECK_ENGINE_VIEW=$(TOP_ENGINE_FAST_LIB) \
	  CHECK_NETLIST=$(TOP_CHECK_NETLIST) CHECK_SPEF=$(TOP_CHECK_SPEF) CHECK_SDC=$(TOP_CHECK_SDC) CHECK_OUT=$(TOP_LATENCY) \
	  $(STA) -threads 1 -no_init -no_splash -exit flow/checks/clock_latency.tcl > $(TOP_LATENCY)/FF.log 2>&1 & wait )
	cat $(TOP_LATENCY)/clock_levels_SS.rpt $(TOP_LATENCY)/clock_levels_TT.rpt $(TOP_LATENCY)/clock_levels_FF.rpt

# Delay from scan_en to scan_out on the final layout, late at SS and early at FF, one corner a
# session in OpenSTA on the final report's extraction. It fails when a bit has no path, or when
# the late delay and the 2.5 ns output budget of scan_out exceed the scan_en setup that the
# interface asks of the tester, 6 ns (doc/interface.rst). TOP_SCAN_EN_RESULTS points it at a
# layout. On release 1.2's layout it fails at 6 ns and passes at the 8 ns that release 1.2 asks.
TOP_SCAN_EN_RESULTS ?= $(TOP_CHECK_RESULTS)
TOP_SCAN_EN ?= $(TOP_SCAN_EN_RESULTS)/scan_en_delay
TOP_SCAN_EN_SETUP_PS ?= 6000
TOP_SCAN_OUT_BUDGET_PS := 2500

.PHONY: top-scan-en-delay
top-scan-en-delay:
	rm -rf $(TOP_SCAN_EN) && mkdir -p $(TOP_SCAN_EN)
	( CHECK_CORNER=SS CHECK_LIBS="$(strip $(TOP_CHECK_SLOW_LIBS))" CHECK_NETLIST=$(TOP_SCAN_EN_RESULTS)/6_final.v \
	  CHECK_SPEF=$(TOP_SCAN_EN_RESULTS)/6_final_timing.spef CHECK_OUT=$(TOP_SCAN_EN) CHECK_SCAN_EN_SETUP_PS=$(TOP_SCAN_EN_SETUP_PS) \
	  CHECK_SCAN_OUT_BUDGET_PS=$(TOP_SCAN_OUT_BUDGET_PS) \
	  $(STA) -threads 1 -no_init -no_splash -exit flow/checks/scan_en_delay.tcl > $(TOP_SCAN_EN)/SS.log 2>&1; echo $$? > $(TOP_SCAN_EN)/SS.exit ) & \
	( CHECK_CORNER=FF CHECK_LIBS="$(strip $(TOP_CHECK_FAST_LIBS))" CHECK_NETLIST=$(TOP_SCAN_EN_RESULTS)/6_final.v \
	  CHECK_SPEF=$(TOP_SCAN_EN_RESULTS)/6_final_timing.spef CHECK_OUT=$(TOP_SCAN_EN) CHECK_SCAN_EN_SETUP_PS=$(TOP_SCAN_EN_SETUP_PS) \
	  CHECK_SCAN_OUT_BUDGET_PS=$(TOP_SCAN_OUT_BUDGET_PS) \
	  $(STA) -threads 1 -no_init -no_splash -exit flow/checks/scan_en_delay.tcl > $(TOP_SCAN_EN)/FF.log 2>&1; echo $$? > $(TOP_SCAN_EN)/FF.exit ) & wait
	cat $(TOP_SCAN_EN)/scan_en_delay_SS.txt $(TOP_SCAN_EN)/scan_en_delay_FF.txt
	test "$$(cat $(TOP_SCAN_EN)/SS.exit $(TOP_SCAN_EN)/FF.exit)" = "$$(printf '0\n0')"
