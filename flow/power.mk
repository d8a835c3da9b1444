# Power of the engine at TT with the workload by group, from a sign-off run's own power outputs
# (scripts/power_groups.py). POWER_SIGNOFF names the run and POWER_CONFIG the configuration that
# it read. Include after flow/hold.mk.

POWER_SIGNOFF ?= build/signoff/fec_engine
POWER_CONFIG ?= signoff/fec_engine.toml
POWER_OUT ?= $(ENGINE_BUILD)/power_groups

.PHONY: engine-power-groups
engine-power-groups:
	rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)
	python3 scripts/power_groups.py --power $(POWER_SIGNOFF)/power/instances.tsv --report $(POWER_SIGNOFF)/report.json \
	  --config $(POWER_CONFIG) --netlist $(POWER_SIGNOFF)/layout/final.v \
	  $(addprefix --liberty ,$(ENGINE_HOLD_CENSUS_LIBS)) --out $(POWER_OUT)/groups.tsv \
	  | tee $(POWER_OUT)/groups.txt; exit $${PIPESTATUS[0]}
