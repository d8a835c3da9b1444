# Hold cells of a layout by stage and path class, and each repair's hold reading against
# sign-off's (scripts/hold_census.py), for the top (make top-hold-census) and the engine
# (make engine-hold-census)
# Include after the level makefiles and tools/checks.mk. HOLD_RESULTS names the flow's results
# with the stage databases, HOLD_FINAL the final database, netlist and extraction that are
# judged (a later stage such as an ECO's may replace the flow's own), and HOLD_SIGNOFF a
# sign-off run of that layout, whose parasitics time it as sign-off does. The engine's variables
# carry ENGINE_ in front of the same names.

HOLD_TIMEOUT := 3600
# sessions at once
HOLD_JOBS ?= 4

hold_libs = $(foreach vt,RVT LVT SLVT, \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# fec_top
HOLD_LEVEL := fec_top
HOLD_BUILD ?= $(TOP_BUILD)/hold
HOLD_RESULTS ?= $(TOP_RESULTS)
HOLD_FINAL ?= $(HOLD_RESULTS)
HOLD_FINAL_STAGE ?= 6_final
HOLD_SIGNOFF ?= build/signoff/fec_top
HOLD_STAGES ?= 3_place 4_cts 5_1_grt 5_2_route
HOLD_MODES := $(CHECK_MODES)
HOLD_SDC := $(TOP_SDC)
HOLD_LAYOUT = $(TOP_LAYOUT_RUN)
HOLD_SIGNOFF_RUN = $(STA) -threads 1 -no_init -no_splash -exit
HOLD_SIGNOFF_DESIGN = CHECK_NETLIST=$(HOLD_FINAL)/$(HOLD_FINAL_STAGE).v
HOLD_SIGNOFF_LIBS = $(call hold_libs,$(1)) $(TOP_ENGINE_VIEWS)/fec_engine_$(1).lib
HOLD_CENSUS_LIBS = $(call hold_libs,SS) $(TOP_ENGINE_SLOW_LIB)
HOLD_SLOW_LIBS = $(TOP_CHECK_SLOW_LIBS)
HOLD_FAST_LIBS = $(TOP_CHECK_FAST_LIBS)
HOLD_GRT_LAYERS := $(CURDIR)/flow/top/global_route_layers.tcl
HOLD_FINAL_LAYERS := $(CURDIR)/flow/top/final_layers.tcl
HOLD_READING_SPEF = $(HOLD_FINAL)/6_final_timing.spef
HOLD_UNPADDED :=

# fec_engine
# The engine's sign-off sessions run in OpenROAD on sign-off's own database, where the port
# budgets' mean clock arrival leaves the SRAM macros out, with sign-off's copy of the flop
# Liberty, whose clock gates pass the clock in shift mode. On the netlist in OpenSTA the
# reference register moved and hold at FF read 0.25 ps off, and with the platform's flop
# Liberty the shift sessions timed 8,944 of 15,687 endpoints.
ENGINE_HOLD_LEVEL := fec_engine
ENGINE_HOLD_BUILD ?= $(ENGINE_BUILD)/hold
ENGINE_HOLD_RESULTS ?= $(ENGINE_RESULTS)
ENGINE_HOLD_FINAL ?= $(ENGINE_HOLD_RESULTS)
ENGINE_HOLD_FINAL_STAGE ?= 6_final
ENGINE_HOLD_SIGNOFF ?= build/signoff/fec_engine
ENGINE_HOLD_STAGES ?= 3_place 4_cts 5_1_grt 5_2_route
ENGINE_HOLD_MODES := func shift
ENGINE_HOLD_SDC := $(ENGINE_SDC)
ENGINE_HOLD_LAYOUT = $(subst -threads $(TOOL_THREADS),-threads 1,$(LAYOUT_RUN))
ENGINE_HOLD_SIGNOFF_RUN = openroad -threads 1 -no_init -no_splash -exit
ENGINE_HOLD_SIGNOFF_DESIGN = CHECK_LAYOUT=$(ENGINE_HOLD_SIGNOFF)/layout/final.odb
ENGINE_HOLD_SIGNOFF_LIBS = $(foreach vt,RVT LVT, \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ENGINE_HOLD_SIGNOFF)/liberty$(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(FLAT_LIB_DIR)/fakeram_256x128.lib
ENGINE_HOLD_CENSUS_LIBS = $(call hold_libs,SS) $(FLAT_LIB_DIR)/fakeram_256x128.lib
ENGINE_HOLD_SLOW_LIBS = $(ENGINE_SLOW_LIBS)
ENGINE_HOLD_FAST_LIBS = $(call engine_corner_libs,FF)
ENGINE_HOLD_GRT_LAYERS := $(CURDIR)/flow/engine/global_route_layers.tcl
ENGINE_HOLD_FINAL_LAYERS :=
ENGINE_HOLD_READING_SPEF = $(ENGINE_HOLD_FINAL)/6_final.spef
ENGINE_HOLD_UNPADDED := 1

# Each session writes its exit status beside its table, and the script reads no table whose
# session failed. At most HOLD_JOBS sessions run at once.
# arguments: 1 build folder, 2 session, 3 variables, 4 command
hold_session = while [ $$(jobs -rp | wc -l) -ge $(HOLD_JOBS) ]; do wait -n; done; \
  ( $(3) timeout $(HOLD_TIMEOUT) $(4) > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).exit ) &

# One sign-off session: prefix, mode, corner, then the variables of its kind
hold_signoff_session = $(call hold_session,$($(1)HOLD_BUILD),$(4)_$(2)_$(3), \
  CHECK_LIBS="$(strip $(call $(1)HOLD_SIGNOFF_LIBS,$(3)))" CHECK_LEVEL=$($(1)HOLD_LEVEL) $($(1)HOLD_SIGNOFF_DESIGN) \
  CHECK_SPEF=$($(1)HOLD_SIGNOFF)/parasitics/$(3).spef CHECK_MODE=$(2) CHECK_SDC=$($(1)HOLD_SDC) \
  CHECK_OUT=$($(1)HOLD_BUILD)/$(4)_$(2)_$(3).tsv $(5), \
  $($(1)HOLD_SIGNOFF_RUN) flow/checks/hold_signoff.tcl)

# The whole census of a level, from its variable prefix
define hold_census
rm -rf $($(1)HOLD_BUILD) && mkdir -p $($(1)HOLD_BUILD)
$(foreach stage,$($(1)HOLD_STAGES),$(call hold_session,$($(1)HOLD_BUILD),cells_$(stage), \
  CHECK_LAYOUT=$($(1)HOLD_RESULTS)/$(stage).odb CHECK_CELLS=$($(1)HOLD_BUILD)/cells_$(stage).tsv, \
  $($(1)HOLD_LAYOUT) flow/checks/stage_cells.tcl)) \
$(call hold_session,$($(1)HOLD_BUILD),cells_final, \
  CHECK_LAYOUT=$($(1)HOLD_FINAL)/$($(1)HOLD_FINAL_STAGE).odb CHECK_CELLS=$($(1)HOLD_BUILD)/cells_final.tsv, \
  $($(1)HOLD_LAYOUT) flow/checks/stage_cells.tcl) \
$(foreach corner,SS FF,$(foreach mode,$($(1)HOLD_MODES),$(call hold_signoff_session,$(1),$(mode),$(corner),signoff, \
  CHECK_SETUP_OUT=$($(1)HOLD_BUILD)/setup_$(mode)_$(corner).tsv))) \
$(if $($(1)HOLD_UNPADDED),$(foreach corner,SS FF,$(foreach mode,$($(1)HOLD_MODES), \
  $(call hold_signoff_session,$(1),$(mode),$(corner),unpadded, \
  CHECK_UNPADDED_DELAYS=$($(1)HOLD_BUILD)/delays_$(mode)_$(corner).tsv)))) \
$(foreach reading,placement global_routing spef,$(call hold_session,$($(1)HOLD_BUILD),reading_$(reading), \
  CHECK_SLOW_LIBS="$(strip $($(1)HOLD_SLOW_LIBS))" CHECK_FAST_LIBS="$(strip $($(1)HOLD_FAST_LIBS))" \
  CHECK_LAYOUT=$($(1)HOLD_FINAL)/$($(1)HOLD_FINAL_STAGE).odb CHECK_SDC=$($(1)HOLD_SDC) CHECK_READING=$(reading) \
  CHECK_SET_RC=$(TOP_ASAP7)/setRC.tcl CHECK_GRT_LAYERS=$($(1)HOLD_GRT_LAYERS) \
  CHECK_FINAL_LAYERS="$($(1)HOLD_FINAL_LAYERS)" CHECK_SPEF=$($(1)HOLD_READING_SPEF) \
  CHECK_OUT=$($(1)HOLD_BUILD)/reading_$(reading), \
  $($(1)HOLD_LAYOUT) flow/checks/hold_reading.tcl)) wait
@status=0; for exit in $($(1)HOLD_BUILD)/*.exit; do \
  if [ "$$(cat $$exit)" != 0 ]; then echo "hold census: $$(basename $$exit .exit) exited $$(cat $$exit)"; \
    tail -5 $${exit%.exit}.log; status=1; fi; done; exit $$status
python3 scripts/hold_census.py census --level $($(1)HOLD_LEVEL) \
  $(foreach stage,$($(1)HOLD_STAGES),--stage $(stage)=$($(1)HOLD_BUILD)/cells_$(stage).tsv) \
  --stage final=$($(1)HOLD_BUILD)/cells_final.tsv --netlist $($(1)HOLD_FINAL)/$($(1)HOLD_FINAL_STAGE).v \
  $(addprefix --liberty ,$($(1)HOLD_CENSUS_LIBS)) \
  $(foreach mode,$($(1)HOLD_MODES),--endpoints $($(1)HOLD_BUILD)/signoff_$(mode)_FF.tsv) \
  --power $($(1)HOLD_SIGNOFF)/power/instances.tsv --out $($(1)HOLD_BUILD)/hold_cells.tsv \
  --summary $($(1)HOLD_BUILD)/summary.tsv | tee $($(1)HOLD_BUILD)/census.txt; exit $${PIPESTATUS[0]}
python3 scripts/hold_census.py gaps --level $($(1)HOLD_LEVEL) \
  $(foreach mode,$($(1)HOLD_MODES),--signoff-ff $($(1)HOLD_BUILD)/signoff_$(mode)_FF.tsv \
  --signoff-ss $($(1)HOLD_BUILD)/signoff_$(mode)_SS.tsv) \
  $(foreach reading,placement global_routing spef,--reading \
  $(reading)=$($(1)HOLD_BUILD)/reading_$(reading)_fast.tsv,$($(1)HOLD_BUILD)/reading_$(reading)_slow.tsv) \
  | tee $($(1)HOLD_BUILD)/gaps.txt; exit $${PIPESTATUS[0]}
python3 scripts/hold_census.py classes --level $($(1)HOLD_LEVEL) \
  $(foreach mode,$($(1)HOLD_MODES),--signoff-ff $($(1)HOLD_BUILD)/signoff_$(mode)_FF.tsv \
  --setup-ss $($(1)HOLD_BUILD)/setup_$(mode)_SS.tsv) \
  $(if $($(1)HOLD_UNPADDED),$(foreach mode,$($(1)HOLD_MODES),--unpadded-ff $($(1)HOLD_BUILD)/unpadded_$(mode)_FF.tsv \
  --unpadded-ss $($(1)HOLD_BUILD)/unpadded_$(mode)_SS.tsv) --delays $($(1)HOLD_BUILD)/delays_func_FF.tsv) \
  --out $($(1)HOLD_BUILD)/endpoints.tsv | tee $($(1)HOLD_BUILD)/classes.txt; exit $${PIPESTATUS[0]}
endef

.PHONY: top-hold-census engine-hold-census
top-hold-census:
	$(call hold_census,)

engine-hold-census:
	$(call hold_census,ENGINE_)
