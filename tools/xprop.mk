# Four-state runs in the simulator: the clamp run and the shortest-reset runs of the top and the engine
# Include after tools/tools.mk.

POPPY ?= poppy
XPROP_BUILD := build/checks/xprop
XPROP_TIMEOUT := 900

# Each run must end in its bench's summary line, so a crash or a time-out fails as well.
xprop_run = mkdir -p $(XPROP_BUILD) && \
  timeout $(XPROP_TIMEOUT) $(POPPY) sim -f tb/xprop/$(1).f --top xprop_$(1)_tb --seed 1 --threads 2 $(2) \
    > $(XPROP_BUILD)/$(1).log 2>&1 || { grep -v warning $(XPROP_BUILD)/$(1).log | head -40; exit 1; }; \
  grep "^xprop $(1) run:" $(XPROP_BUILD)/$(1).log || { echo "xprop $(1): no summary line"; exit 1; }

.PHONY: xprop xprop-clamp xprop-reset xprop-engine

xprop: xprop-clamp xprop-reset xprop-engine

# Registers start at 0 in the clamp run, so the unknown engine outputs are the only unknown source.
xprop-clamp:
	$(call xprop_run,clamp,--x-initial 0 +vcd=$(XPROP_BUILD)/clamp.vcd)
	python3 tb/xprop/check_unknown.py $(XPROP_BUILD)/clamp.vcd @tb/xprop/clamp_check.args

xprop-reset:
	$(call xprop_run,reset,)

xprop-engine:
	$(call xprop_run,engine,)
