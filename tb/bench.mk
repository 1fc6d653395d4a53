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

# The collision runs, which need the register timing probe and so stand outside sign-off's bench
.PHONY: sim-collisions-uakari_pre
sim-collisions-uakari_pre:
	$(PYTHON) tb/bench.py verilator uakari_pre --out $(BUILD)/bench/collisions --threads $(BENCH_THREADS) \
		--only test=status_collision test=clamp_collision

# Pass 4 position bound, proved by k-induction on the sequencer alone from a start of zeros
# A bound below the true one must stay unproved, so a property that the sequencer never reaches fails the target.
FORMAL_BUILD = $(abspath $(BUILD))/formal/pass4_position

.PHONY: proof-pass4-position
proof-pass4-position:
	rm -rf $(FORMAL_BUILD)
	mkdir -p $(FORMAL_BUILD)
	cd tb/formal && sby -f pass4_position.sby -d $(FORMAL_BUILD)/bound bound > $(FORMAL_BUILD)/bound.log 2>&1 \
		|| { tail -n 5 $(FORMAL_BUILD)/bound.log; exit 1; }
	@grep "successful proof by k-induction" $(FORMAL_BUILD)/bound.log
	cd tb/formal && ! sby -f pass4_position.sby -d $(FORMAL_BUILD)/too_low too_low > $(FORMAL_BUILD)/too_low.log 2>&1 \
		|| { echo "a bound of 100 was proved"; exit 1; }
	@echo "bound 3239 proved, bound 100 not proved"
