# Four-state simulation of the testbenches (Poppy); the Verilator rules are in tb/bench.mk

POPPY_SEED ?= 1

.PHONY: sim4 $(addprefix sim4-,$(LEVELS))

sim4: $(addprefix sim4-,$(LEVELS))

$(addprefix sim4-,$(LEVELS)): sim4-%:
	tools/run_poppy.sh $* $(BUILD)/bench/$*/poppy $(POPPY_SEED)
