# Testbench simulations in Verilator, with the file lists and runs of designs/LEVEL.json
# The four-state runs of the same benches are in tools/sim.mk (sim4-LEVEL).

BENCH_THREADS ?= 2

.PHONY: sim $(addprefix sim-,$(LEVELS)) sim-random-uakari_pre

sim: $(addprefix sim-,$(LEVELS))

$(addprefix sim-,$(LEVELS)): sim-%:
	$(PYTHON) tb/bench.py verilator $* --out $(BUILD)/bench/$* --threads $(BENCH_THREADS)

# The random-start run from a random initial state of every register and memory
sim-random-uakari_pre:
	$(PYTHON) tb/bench.py verilator uakari_pre --out $(BUILD)/bench/uakari_pre --threads $(BENCH_THREADS) \
		--only test=random_start --random-start 7
