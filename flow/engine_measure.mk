# Measurements of an engine layout: the global route's congestion map, the reserve on M5 and M6
# with and without the straps, the clock insertion delay and the views' error against flat
# timing at the boundary. Include after flow/engine.mk, tools/checks.mk and tools/flat.mk.
# The variables below point the measurements at another layout or sign-off run.

ENGINE_MEASURE ?= $(ENGINE_BUILD)/measure
ENGINE_MEASURE_RESULTS ?= $(ENGINE_RESULTS)
ENGINE_MEASURE_REPORTS ?= $(ENGINE_REPORTS)
ENGINE_MEASURE_CTS_DEF ?= $(ENGINE_BUILD)/fec_engine_cts.def
ENGINE_MEASURE_GRT_DEF ?= $(ENGINE_BUILD)/fec_engine_grt.def
ENGINE_MEASURE_FLOORPLAN ?= $(ENGINE_FLOORPLAN)/floorplan.json
ENGINE_MEASURE_SIGNOFF ?= build/signoff/fec_engine
ENGINE_MEASURE_VIEWS ?= $(ENGINE_VIEWS)
ENGINE_MEASURE_FLAT ?= $(FLAT_BUILD)
ENGINE_MEASURE_TIMEOUT := 1800
ENGINE_MEASURE_LEFS := $(ENGINE_CELL_LEFS)

# the flow's global route
# The session reads the flow's layer settings and gives global_route the flow's own default
# arguments, so that its first route on 4_cts.odb is the one that the flow starts from.
ENGINE_GRT_ARGS := -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
engine_route_session = echo "engine measure: session $(1)"; CHECK_SLOW_LIBS="$(ENGINE_SLOW_LIBS)" CHECK_FAST_LIBS="$(call engine_corner_libs,FF)" \
  CHECK_SDC=$(ENGINE_MEASURE_RESULTS)/4_cts.sdc CHECK_SET_RC=$(ASAP7_DIR)/setRC.tcl \
  CHECK_GRT_LAYERS=flow/engine/global_route_layers.tcl CHECK_GRT_ARGS="$(ENGINE_GRT_ARGS)" \
  CHECK_OUT=$(ENGINE_MEASURE)/$(1) $(2) timeout $(ENGINE_MEASURE_TIMEOUT) $(LAYOUT_RUN) flow/checks/congestion_map.tcl \
  > $(ENGINE_MEASURE)/$(1).log 2>&1 || { echo "engine measure: session $(1) failed"; tail -5 $(ENGINE_MEASURE)/$(1).log; exit 1; }

.PHONY: engine-measure engine-congestion engine-reserve engine-clock-insertion engine-view-error
engine-measure: engine-congestion engine-reserve engine-clock-insertion engine-view-error

# congestion map at the first route and after the repairs
# The first route is routed again from the clock tree's database. The map after the repairs is
# the one that 5_1_grt.odb keeps from the flow's last incremental route, where detailed routing
# starts.
engine-congestion:
	mkdir -p $(ENGINE_MEASURE)
	@$(call engine_route_session,first,CHECK_LAYOUT=$(ENGINE_MEASURE_RESULTS)/4_cts.odb CHECK_ROUTE=1)
	@$(call engine_route_session,repaired,CHECK_LAYOUT=$(ENGINE_MEASURE_RESULTS)/5_1_grt.odb CHECK_FULL_LAYERS="M2 M3 M4 M5 M6")
	$(foreach stage,4_cts 5_1_grt,CHECK_LAYOUT=$(ENGINE_MEASURE_RESULTS)/$(stage).odb \
	  CHECK_CELLS=$(ENGINE_MEASURE)/cells_$(stage).tsv $(LAYOUT_RUN) flow/checks/stage_cells.tcl \
	  > $(ENGINE_MEASURE)/cells_$(stage).log 2>&1 || { tail -5 $(ENGINE_MEASURE)/cells_$(stage).log; exit 1; };)
	python3 scripts/engine_congestion.py --floorplan $(ENGINE_MEASURE_FLOORPLAN) map \
	  --route first=$(ENGINE_MEASURE)/first,$(ENGINE_MEASURE_CTS_DEF) \
	  --route repaired=$(ENGINE_MEASURE)/repaired,$(ENGINE_MEASURE_GRT_DEF) \
	  --report first=$(ENGINE_MEASURE_REPORTS)/congestion.rpt \
	  --report repair_design=$(ENGINE_MEASURE_REPORTS)/congestion_post_repair_design.rpt \
	  --report repair_timing=$(ENGINE_MEASURE_REPORTS)/congestion_post_repair_timing.rpt \
	  --report end=$(ENGINE_MEASURE_REPORTS)/congestion_post_recover_power.rpt \
	  --lef $(ENGINE_MEASURE_LEFS) > $(ENGINE_MEASURE)/congestion.txt
	python3 scripts/engine_congestion.py --floorplan $(ENGINE_MEASURE_FLOORPLAN) cells \
	  --before $(ENGINE_MEASURE)/cells_4_cts.tsv --after $(ENGINE_MEASURE)/cells_5_1_grt.tsv \
	  --gcells $(ENGINE_MEASURE)/repaired/gcells.tsv --lef $(ENGINE_MEASURE_LEFS) > $(ENGINE_MEASURE)/repair_cells.txt
	python3 scripts/engine_congestion.py --floorplan $(ENGINE_MEASURE_FLOORPLAN) crossbar \
	  --def $(ENGINE_MEASURE_CTS_DEF) --lef $(ENGINE_MEASURE_LEFS) > $(ENGINE_MEASURE)/crossbar.txt
	python3 scripts/engine_congestion.py --floorplan $(ENGINE_MEASURE_FLOORPLAN) profile \
	  --full $(ENGINE_MEASURE)/repaired/full_M6.tsv > $(ENGINE_MEASURE)/profile_M6.txt
	$(foreach route,first:$(ENGINE_MEASURE_CTS_DEF) repaired:$(ENGINE_MEASURE_GRT_DEF), \
	  python3 scripts/congestion_picture.py --def $(lastword $(subst :, ,$(route))) --lef $(ENGINE_MEASURE_LEFS) \
	  --gcells $(ENGINE_MEASURE)/$(firstword $(subst :, ,$(route)))/gcells.tsv \
	  --out $(ENGINE_MEASURE)/congestion_$(firstword $(subst :, ,$(route))).png &&) true
	cat $(ENGINE_MEASURE)/congestion.txt $(ENGINE_MEASURE)/repair_cells.txt $(ENGINE_MEASURE)/crossbar.txt \
	  $(ENGINE_MEASURE)/profile_M6.txt

# reserve on M5 and M6
# The first route again, on copies of the database with the grid's shapes on M5 and M6 and at
# the flow's adjustment of 0.25 or the engine's 0.15 on those layers.
ENGINE_RESERVE_RUNS := straps_015:0.15:keep straps_025:0.25:keep bare_025:0.25:strip bare_015:0.15:strip
engine-reserve:
	mkdir -p $(ENGINE_MEASURE)
	@$(foreach run,$(ENGINE_RESERVE_RUNS),$(call engine_route_session,reserve_$(firstword $(subst :, ,$(run))), \
	  CHECK_LAYOUT=$(ENGINE_MEASURE_RESULTS)/4_cts.odb CHECK_ROUTE=1 \
	  CHECK_ADJUSTMENT="M5-M6 $(word 2,$(subst :, ,$(run)))" \
	  $(if $(filter strip,$(subst :, ,$(run))),CHECK_STRIP_LAYERS="M5 M6"));)
	python3 scripts/engine_congestion.py --floorplan $(ENGINE_MEASURE_FLOORPLAN) reserve \
	  --run "straps 0.15=$(ENGINE_MEASURE)/reserve_straps_015.log" \
	  --run "straps 0.25=$(ENGINE_MEASURE)/reserve_straps_025.log" \
	  --run "no straps 0.25=$(ENGINE_MEASURE)/reserve_bare_025.log" \
	  --run "no straps 0.15=$(ENGINE_MEASURE)/reserve_bare_015.log" \
	  --compare "straps 0.15:no straps 0.25" --compare "straps 0.25:no straps 0.25" \
	  --compare "straps 0.15:straps 0.25" | tee $(ENGINE_MEASURE)/reserve.txt; exit $${PIPESTATUS[0]}

# clock insertion delay
# OpenSTA times sign-off's netlist and parasitics one corner a session, func mode, with the
# engine's SDC as sign-off reads it and once more without its set_driving_cell lines, as the
# views are written. The three corners of one reading run side by side, one thread each.
engine_arrival_session = CHECK_LIBS="$(strip $(call engine_corner_libs,$(1)))" \
  CHECK_NETLIST=$(ENGINE_MEASURE_SIGNOFF)/layout/final.v CHECK_SPEF=$(ENGINE_MEASURE_SIGNOFF)/parasitics/$(1).spef \
  CHECK_SDC=$(ENGINE_SDC) CHECK_NO_DRIVER=$(2) CHECK_OUT=$(ENGINE_MEASURE)/arrival_$(1)_$(2).tsv \
  timeout $(ENGINE_MEASURE_TIMEOUT) $(STA) -threads 1 -no_init -no_splash -exit flow/checks/clock_insertion.tcl \
  > $(ENGINE_MEASURE)/arrival_$(1)_$(2).log 2>&1; echo $$? > $(ENGINE_MEASURE)/arrival_$(1)_$(2).exit
engine-clock-insertion:
	mkdir -p $(ENGINE_MEASURE)
	rm -f $(ENGINE_MEASURE)/arrival_*
	@$(foreach reading,0 1,$(foreach corner,SS TT FF,( $(call engine_arrival_session,$(corner),$(reading)) ) &) wait;)
	@status=0; for exit in $(ENGINE_MEASURE)/arrival_*.exit; do \
	  if [ "$$(cat $$exit)" != 0 ]; then echo "clock insertion: $$(basename $$exit .exit) exited $$(cat $$exit)"; \
	    tail -5 $${exit%.exit}.log; status=1; fi; done; exit $$status
	python3 scripts/clock_insertion.py $(foreach corner,SS TT FF,--view $(corner)=$(ENGINE_MEASURE_VIEWS)/fec_engine_$(corner).lib) \
	  $(foreach corner,SS TT FF,--arrivals $(corner):signoff_sdc=$(ENGINE_MEASURE)/arrival_$(corner)_0.tsv \
	  --arrivals $(corner):without_driving_cell=$(ENGINE_MEASURE)/arrival_$(corner)_1.tsv) \
	  | tee $(ENGINE_MEASURE)/clock_insertion.txt; exit $${PIPESTATUS[0]}

# views against flat timing at the engine boundary, from a flat timing run's tables
engine-view-error:
	mkdir -p $(ENGINE_MEASURE)
	python3 scripts/view_error.py --flat $(ENGINE_MEASURE_FLAT) --tightest 20 | tee $(ENGINE_MEASURE)/view_error.txt; \
	  exit $${PIPESTATUS[0]}
