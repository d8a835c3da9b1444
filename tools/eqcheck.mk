# Equivalence of the last netlist of each level's flow with its RTL

EQCHECK_JOB := tools/eqcheck_job.yaml
EQCHECK_WALL ?= 2400

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so each
# level works in the real path of its folder and keeps its inputs in in/ below it.
# At the engine the chains are stitched in the layout while the RTL ties scan_out, so the port is
# taken off the reference and off a copy of the netlist. Shift itself is covered by the scan
# simulation.
EQCHECK_DROP_SCAN_OUT := perl -0pe 's/,\s*scan_out(?=\))//; s/\(\s*scan_out,\s*/(/; s/,\s*scan_out,/,/; \
  s/\boutput(\s+\[\d+:\d+\])?\s+scan_out;/wire$$1 scan_out;/'

# job file from the template
# arguments: 1 folder, 2 top, 3 libraries, 4 clocks, 5 control rule
eqcheck_blank :=
comma := ,
eqcheck_list = $(subst $(eqcheck_blank) ,$(comma) ,$(strip $(1)))
eqcheck_job = sed -e 's|@TOP@|$(2)|' -e 's|@LIBRARIES@|$(call eqcheck_list,$(3))|' \
  -e 's|@CLOCKS@|$(call eqcheck_list,$(4))|' -e 's|@CONTROL_RULE@|$(5)|' \
  -e 's|@WALL@|$(EQCHECK_WALL)|' -e 's|@THREADS@|$(TOOL_THREADS)|' $(EQCHECK_JOB) > $(1)/job.yaml

# Only exit 0 is a proof; 2 is no answer, and fails like a difference.
eqcheck_run = cd "$$(readlink -f $(1))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h "Verdict" eqcheck.out; [ $$status -eq 0 ] || { tail -20 eqcheck.out; echo "eqcheck exited with $$status"; exit 1; }

# fec_engine: the final netlist against the engine RTL, SRAMs compared at their pins
# A demonstration of a fault overrides the netlist, the folder or the time budget.
ENGINE_EQUIVALENCE ?= $(ENGINE_BUILD)/eqcheck
ENGINE_EQUIVALENCE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
ENGINE_EQUIVALENCE_LIBS := $(ENGINE_SLOW_LIBS)

.PHONY: engine-eqcheck
engine-eqcheck: $(ENGINE_BUILD)/final.stamp
	rm -rf $(ENGINE_EQUIVALENCE)
	mkdir -p $(ENGINE_EQUIVALENCE)/in
	$(GATESYN) ref --top fec_engine $(addprefix --lib ,$(ENGINE_EQUIVALENCE_LIBS)) --blackbox fakeram_256x128 \
	  --remove-port scan_out --findings $(ENGINE_EQUIVALENCE)/in/findings.txt -o $(ENGINE_EQUIVALENCE)/in/ref.v \
	  $(ENGINE_RTL) > $(ENGINE_EQUIVALENCE)/ref.log 2>&1 || { tail -20 $(ENGINE_EQUIVALENCE)/ref.log; exit 1; }
	$(EQCHECK_DROP_SCAN_OUT) $(ENGINE_EQUIVALENCE_NETLIST) > $(ENGINE_EQUIVALENCE)/in/net.v
	cp -r $(ENGINE_SYNTH)/stages $(ENGINE_EQUIVALENCE)/in/stages
	$(call eqcheck_job,$(ENGINE_EQUIVALENCE),fec_engine,$(ENGINE_EQUIVALENCE_LIBS),clk,on)
	$(call eqcheck_run,$(ENGINE_EQUIVALENCE))

# fec_top: the final netlist against the top RTL, the engines as black boxes compared at
# their pins. Two clocks need control_rule off, which leaves glitches and crossings unchecked.
# Every scan_out is gated with scan_en on both sides, so with scan_en held at 0 the ports are
# compared and not taken off.
TOP_EQUIVALENCE ?= $(TOP_BUILD)/eqcheck
TOP_EQUIVALENCE_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_EQUIVALENCE_LIBS := $(filter-out $(TOP_ENGINE_SLOW_LIB),$(TOP_SLOW_LIBS))

.PHONY: top-eqcheck
top-eqcheck: $(TOP_BUILD)/final.stamp
	rm -rf $(TOP_EQUIVALENCE)
	mkdir -p $(TOP_EQUIVALENCE)/in
	$(GATESYN) ref --top fec_top $(addprefix --lib ,$(TOP_EQUIVALENCE_LIBS)) --blackbox fec_engine \
	  --findings $(TOP_EQUIVALENCE)/in/findings.txt -o $(TOP_EQUIVALENCE)/in/ref.v \
	  $(TOP_RTL) $(filter-out $(TOP_RTL),$(ENGINE_RTL)) > $(TOP_EQUIVALENCE)/ref.log 2>&1 \
	  || { tail -20 $(TOP_EQUIVALENCE)/ref.log; exit 1; }
	cp $(TOP_EQUIVALENCE_NETLIST) $(TOP_EQUIVALENCE)/in/net.v
	cp -r $(TOP_SYNTH)/stages $(TOP_EQUIVALENCE)/in/stages
	$(call eqcheck_job,$(TOP_EQUIVALENCE),fec_top,$(TOP_EQUIVALENCE_LIBS),clk pclk,off)
	$(call eqcheck_run,$(TOP_EQUIVALENCE))
