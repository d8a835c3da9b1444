# Checks of each level's final layout: two router sessions on the final database, then
# scripts/check_flow.py judges what they wrote. Include after the level makefiles.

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
TOP_CHECKS ?= $(TOP_BUILD)/checks
TOP_CHECK_LAYOUT ?= $(TOP_RESULTS)/6_final.odb
TOP_CHECK_SDC ?= $(TOP_SDC)
TOP_CHECK_ROUTE_LOG ?= $(TOP_LOGS)/5_2_route.log
TOP_CHECK_ROUTE_REPORT ?= $(TOP_REPORTS)/5_route_drc.rpt
TOP_CHECK_PENDING ?= signoff/pending

.PHONY: top-flow-check
top-flow-check: $(TOP_BUILD)/final.stamp
	rm -rf $(TOP_CHECKS)
	$(call check_sessions,fec_top,$(TOP_CHECKS), \
	  CHECK_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
	  CHECK_FAST_LIBS="$(subst _SS_,_FF_,$(filter-out $(TOP_ENGINE_SLOW_LIB),$(TOP_SLOW_LIBS))) $(TOP_ENGINE_FAST_LIB)" \
	  CHECK_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS)" CHECK_LAYOUT=$(TOP_CHECK_LAYOUT) \
	  CHECK_SDC=$(TOP_CHECK_SDC) CHECK_FINAL_SDC=$(TOP_RESULTS)/6_final.sdc \
	  CHECK_SPEF=$(TOP_RESULTS)/6_final.spef CHECK_EXTRACTION_RULES=$(CHECK_EXTRACTION_RULES))
	python3 scripts/check_flow.py --level fec_top --checks $(TOP_CHECKS) \
	  --route-log $(TOP_CHECK_ROUTE_LOG) --route-report $(TOP_CHECK_ROUTE_REPORT) \
	  --pending $(TOP_CHECK_PENDING) | tee $(TOP_CHECKS)/verdict.txt; exit $${PIPESTATUS[0]}
