# Hold cells of a top layout by stage and path class, and each repair's hold reading against
# sign-off's (scripts/hold_census.py)
# Include after flow/top.mk and tools/checks.mk. HOLD_RESULTS names the flow's results with the
# stage databases, HOLD_FINAL the final database, netlist and extraction that are judged (a
# later stage such as an ECO's may replace the flow's own), and HOLD_SIGNOFF a sign-off run of
# that layout, whose parasitics time it as sign-off does.

HOLD_BUILD ?= $(TOP_BUILD)/hold
HOLD_RESULTS ?= $(TOP_RESULTS)
HOLD_FINAL ?= $(HOLD_RESULTS)
HOLD_FINAL_STAGE ?= 6_final
HOLD_SIGNOFF ?= build/signoff/fec_top
HOLD_STAGES ?= 3_place 4_cts 5_1_grt 5_2_route
HOLD_TIMEOUT := 3600

hold_libs = $(foreach vt,RVT LVT SLVT, \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Each session writes its exit status beside its table, and the script reads no table whose
# session failed.
hold_session = ( $(2) timeout $(HOLD_TIMEOUT) $(3) > $(HOLD_BUILD)/$(1).log 2>&1; echo $$? > $(HOLD_BUILD)/$(1).exit ) &

.PHONY: top-hold-census
top-hold-census:
	rm -rf $(HOLD_BUILD) && mkdir -p $(HOLD_BUILD)
	$(foreach stage,$(HOLD_STAGES),$(call hold_session,cells_$(stage), \
	  CHECK_LAYOUT=$(HOLD_RESULTS)/$(stage).odb CHECK_CELLS=$(HOLD_BUILD)/cells_$(stage).tsv, \
	  $(TOP_LAYOUT_RUN) flow/checks/stage_cells.tcl)) \
	$(call hold_session,cells_final, \
	  CHECK_LAYOUT=$(HOLD_FINAL)/$(HOLD_FINAL_STAGE).odb CHECK_CELLS=$(HOLD_BUILD)/cells_final.tsv, \
	  $(TOP_LAYOUT_RUN) flow/checks/stage_cells.tcl) \
	$(foreach corner,SS FF,$(foreach mode,$(CHECK_MODES),$(call hold_session,signoff_$(mode)_$(corner), \
	  CHECK_LIBS="$(strip $(call hold_libs,$(corner)) $(TOP_ENGINE_VIEWS)/fec_engine_$(corner).lib)" \
	  CHECK_NETLIST=$(HOLD_FINAL)/$(HOLD_FINAL_STAGE).v CHECK_SPEF=$(HOLD_SIGNOFF)/parasitics/$(corner).spef \
	  CHECK_MODE=$(mode) CHECK_SDC=$(TOP_SDC) CHECK_OUT=$(HOLD_BUILD)/signoff_$(mode)_$(corner).tsv \
	  CHECK_SETUP_OUT=$(HOLD_BUILD)/setup_$(mode)_$(corner).tsv, \
	  $(STA) -threads 1 -no_init -no_splash -exit flow/checks/hold_signoff.tcl))) \
	$(foreach reading,placement global_routing spef,$(call hold_session,reading_$(reading), \
	  CHECK_SLOW_LIBS="$(TOP_CHECK_SLOW_LIBS)" CHECK_FAST_LIBS="$(TOP_CHECK_FAST_LIBS)" \
	  CHECK_LAYOUT=$(HOLD_FINAL)/$(HOLD_FINAL_STAGE).odb CHECK_SDC=$(TOP_SDC) CHECK_READING=$(reading) \
	  CHECK_SET_RC=$(TOP_ASAP7)/setRC.tcl CHECK_GRT_LAYERS=$(CURDIR)/flow/top/global_route_layers.tcl \
	  CHECK_FINAL_LAYERS=$(CURDIR)/flow/top/final_layers.tcl CHECK_SPEF=$(HOLD_FINAL)/6_final_timing.spef \
	  CHECK_OUT=$(HOLD_BUILD)/reading_$(reading), \
	  $(TOP_LAYOUT_RUN) flow/checks/hold_reading.tcl)) wait
	@status=0; for exit in $(HOLD_BUILD)/*.exit; do \
	  if [ "$$(cat $$exit)" != 0 ]; then echo "hold census: $$(basename $$exit .exit) exited $$(cat $$exit)"; \
	    tail -5 $${exit%.exit}.log; status=1; fi; done; exit $$status
	python3 scripts/hold_census.py census $(foreach stage,$(HOLD_STAGES),--stage $(stage)=$(HOLD_BUILD)/cells_$(stage).tsv) \
	  --stage final=$(HOLD_BUILD)/cells_final.tsv --netlist $(HOLD_FINAL)/$(HOLD_FINAL_STAGE).v \
	  $(addprefix --liberty ,$(call hold_libs,SS) $(TOP_ENGINE_SLOW_LIB)) \
	  $(foreach mode,$(CHECK_MODES),--endpoints $(HOLD_BUILD)/signoff_$(mode)_FF.tsv) \
	  --power $(HOLD_SIGNOFF)/power/instances.tsv --out $(HOLD_BUILD)/hold_cells.tsv | tee $(HOLD_BUILD)/census.txt
	python3 scripts/hold_census.py gaps $(foreach mode,$(CHECK_MODES),--signoff-ff $(HOLD_BUILD)/signoff_$(mode)_FF.tsv \
	  --signoff-ss $(HOLD_BUILD)/signoff_$(mode)_SS.tsv) \
	  $(foreach reading,placement global_routing spef,--reading $(reading)=$(HOLD_BUILD)/reading_$(reading)_fast.tsv,$(HOLD_BUILD)/reading_$(reading)_slow.tsv) \
	  | tee $(HOLD_BUILD)/gaps.txt
	python3 scripts/hold_census.py classes $(foreach mode,$(CHECK_MODES),--signoff-ff $(HOLD_BUILD)/signoff_$(mode)_FF.tsv \
	  --setup-ss $(HOLD_BUILD)/setup_$(mode)_SS.tsv) --out $(HOLD_BUILD)/endpoints.tsv | tee $(HOLD_BUILD)/classes.txt
