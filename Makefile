# Uakari-PRE

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.SECONDEXPANSION:

LEVELS := fft_lane paganin_filter uakari_pre
PARTITIONS := fft_lane paganin_filter
BUILD := build
THREADS ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3

# RTL of each level
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_fft_lane := $(RTL_COMMON) $(sort $(wildcard rtl/fft_lane/*.sv))
RTL_paganin_filter := $(RTL_COMMON) $(sort $(wildcard rtl/paganin_filter/*.sv))
RTL_uakari_pre := $(RTL_COMMON) $(sort $(wildcard rtl/uakari_pre/*.sv))

# The top is synthesized with the partitions as black boxes, declared by their own top files.
BOXES_uakari_pre := $(PARTITIONS)
BOX_RTL_uakari_pre := rtl/fft_lane/fft_lane.sv rtl/paganin_filter/paganin_filter.sv

# Layout database that CI places, and the netlist written with it
PLACED_fft_lane ?= $(BUILD)/fft_lane/place_detail
PLACED_paganin_filter ?= $(BUILD)/paganin_filter/place_detail

.PHONY: help model model-test ci signoff clean
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS))
.PHONY: $(addprefix signoff-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

help:
	@echo "make synth-LEVEL       synthesis of fft_lane, paganin_filter or uakari_pre"
	@echo "make place-LEVEL       layout through placement"
	@echo "make equiv-LEVEL       equivalence of the level's last netlist with the RTL"
	@echo "make bench-LEVEL       sign-off's design and bench checks of a level"
	@echo "make sim-...           simulations of the testbenches (rules in tb/ and tools/)"
	@echo "make early-LEVEL       sign-off's early check of a level's constraints"
	@echo "make proof-pass4-position  k-induction proof of the sequencer's pass 4 position bound"
	@echo "make release-src       release 1.5's patched copy; synth-, bench-, sim-, sim-collisions-uakari_pre_1_5 use it"
	@echo "make model             regenerate the test cases from the reference model"
	@echo "make ci                the checks that run on every change"
	@echo "make signoff           whole sign-off of every level"
	@echo "make handoff           hand-off views in build/handoff (make clock-table, clock-budget: the clock tables)"
	@echo "make clean             remove this checkout's build products"

# Content stamps
# A stamp holds the SHA-256 of one input file and is written again only when that changes. A rule that lists the
# stamps of its inputs in place of the files is redone when their content changes, not their dates: a fresh checkout,
# or a stage that writes the same bytes again, sets nothing in motion behind it. Each run writes its own temporary
# file, so two runs side by side may judge the same stamp.
CONTENT := $(BUILD)/content
content = $(patsubst %,$(CONTENT)/%.sha256,$(1))

.PHONY: FORCE
FORCE:

# No built file is intermediate: make deletes none that a pattern rule made, stamps and synthesized netlists included.
.SECONDARY:
.PRECIOUS: $(CONTENT)/%.sha256
$(CONTENT)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum < $< > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

# Tool rules: synthesis and equivalence here, the simulator's in the other tools/*.mk
include tools/tools.mk
-include $(filter-out tools/tools.mk tools/layout.mk,$(sort $(wildcard tools/*.mk)))

# Layout rules
-include $(sort $(wildcard flow/*.mk))
-include $(sort $(wildcard flow/*/layout.mk))
include scripts/handoff/handoff.mk

# Testbench rules
-include $(sort $(wildcard tb/*.mk))

# Release 1.5: a patched copy of the sources with STATUS.CLAMPED and the first-beat admission, and its top's layout
include eco/release_1_5.mk

# The project's own checks of targets that sign-off does not measure, and the scan and reset simulations
include scripts/checks/checks.mk
-include tests/scan/scan.mk

# Reference model
model:
	$(PYTHON) -m model.cases --out tests/cases

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model tests
	$(PYTHON) -m model.cases --out tests/cases --check

# Sign-off checks on the sources and on netlists or placed databases
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(BUILD)/ci/bench-$*

early-fft_lane: $(PLACED_fft_lane).def
	$(SIGNOFF) run signoff/fft_lane.toml --early $< -j $(THREADS) --out $(BUILD)/ci/early-fft_lane

early-paganin_filter: $(PLACED_paganin_filter).def
	$(SIGNOFF) run signoff/paganin_filter.toml --early $< -j $(THREADS) --out $(BUILD)/ci/early-paganin_filter

# A partition without its full set of views stands at the top with its RTL's ports and no arcs.
partition_views = $(BUILD)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(BUILD)/$(1)/$(1)_$(corner).lib)
missing_views = $(foreach block,$(PARTITIONS),$(if $(filter-out $(wildcard $(call partition_views,$(block))),\
	$(call partition_views,$(block))),-D $(block)_lef= $(foreach corner,slow typical fast,-D $(block)_$(corner)=)))

early-uakari_pre: $(BUILD)/early/uakari_pre/synth.v
	$(SIGNOFF) run signoff/uakari_pre.toml --early $< -j $(THREADS) --out $(BUILD)/ci/early-uakari_pre \
		$(missing_views)

# Whole sign-off of the release, partitions first, then the release's top and the project's own scripts on the final
# layouts (RELEASE_STEPS, eco/release_1_5.mk). Every step runs even when an earlier one failed, and the last line
# counts them.
SIGNOFF_STEPS := $(addprefix signoff-,$(PARTITIONS)) $(addprefix scan-flush-,$(PARTITIONS)) \
	$(addprefix xcheck-,$(PARTITIONS)) $(addprefix check-floorplan-final-,$(PARTITIONS)) $(RELEASE_STEPS)

signoff: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds) $(RELEASE)/final.gds $(RELEASE)/synth.v \
		$(RELEASE_DESIGN) $(foreach block,$(PARTITIONS),$(call partition_views,$(block)))
	@mkdir -p $(BUILD)/signoff_steps; \
	passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step 2>&1 | tee $(BUILD)/signoff_steps/$$step.log; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; \
		fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/signoff_steps/summary; \
	[ $$failed -eq 0 ]

# Each level's run has a folder of its own, where the top's levels, power and IR checks read the partitions' reports.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

$(addprefix signoff-,$(LEVELS)): signoff-%: $(BUILD)/%/final.gds
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff_$*

# The top's run reads every timing view of the partitions, the typical one too, which no layout stage needs.
signoff-uakari_pre: $(foreach block,$(PARTITIONS),$(call partition_views,$(block)))

# CI
# Steps run side by side, at most CI_JOBS at a time and each with THREADS threads. The steps whose files others read
# (the patched copy, the partitions' synthesis and placement) run first, one after another, and the rest follow,
# longest first. Every step runs even when another failed, keeps its log in build/ci and is printed whole when it
# ends, and the last line counts the steps that passed and failed.
CI_JOBS ?= 2
CI_FIRST := release-src synth-fft_lane place-fft_lane synth-paganin_filter place-paganin_filter
CI_REST := bench-uakari_pre sim-collisions-uakari_pre bench-uakari_pre_1_5 sim-collisions-uakari_pre_1_5 \
	bench-fft_lane early-fft_lane bench-paganin_filter early-uakari_pre early-paganin_filter checks-selftest \
	equiv-fft_lane check-floorplan-selftest model-test check-floorplan-fft_lane check-floorplan-paganin_filter \
	proof-pass4-position
CI_STEPS := $(CI_FIRST) $(CI_REST)

# The steps are started by xargs and not by a parallel make. Under make's job server the simulator builds with the
# server's free slots alone, which two running steps leave at none, so a collision build compiled one file at a time
# (340 s against 138 s).
ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/*.verdict $(BUILD)/ci/summary
	@printf '%s\n' $(CI_FIRST) | xargs -I STEP $(MAKE) --no-print-directory ci-step-STEP; \
	printf '%s\n' $(CI_REST) | xargs -P $(CI_JOBS) -I STEP $(MAKE) --no-print-directory ci-step-STEP; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		if [ "$$(cat $(BUILD)/ci/$$step.verdict 2>/dev/null)" = passed ]; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; \
		fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary; \
	[ $$failed -eq 0 ]

.PHONY: $(addprefix ci-step-,$(CI_STEPS))
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory BENCH_THREADS=$(THREADS) $* > $(BUILD)/ci/$*.log 2>&1; then \
		verdict=passed; \
	else \
		verdict=FAILED; \
	fi; \
	{ echo "=== $*"; cat $(BUILD)/ci/$*.log; echo "=== $* $$verdict in $$(( $$(date +%s) - start )) s"; } \
		| flock $(BUILD)/ci/.print cat; \
	echo $$verdict > $(BUILD)/ci/$*.verdict

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) ci signoff)
