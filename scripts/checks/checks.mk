# The project's own checks of the targets that sign-off does not measure
# They read DEF and LEF in plain Python, GDS with KLayout's Python module, or time the netlists in OpenSTA, and never
# run the layout tool. Each prints one line 'CHECK NAME PASS|FAIL figure' and exits 1 on a failure.

PYTHON ?= python3
BUILD ?= build
LEVELS ?= fft_lane paganin_filter uakari_pre
PARTITIONS ?= fft_lane paganin_filter
CHECKS_DIR := scripts/checks
CHECKS_BUILD := $(BUILD)/checks
CHECK_JOBS ?= 2
HOLD_BUFFER_PATTERN ?= hold*

# Bars of the hold-buffer check: the top's are release 1.3's goals (runs/recovery.rst)
HOLD_BARS_uakari_pre := --limit-pct 4.0 --buffer-limit-pct 28

# Inputs: the latest database of each level, newest stage first
check_latest = $(firstword $(wildcard $(foreach stage,final route cts place_detail place_global,$(BUILD)/$(1)/$(stage).$(2))))
$(foreach level,$(LEVELS),$(eval CHECK_DEF_$(level) ?= $(call check_latest,$(level),def)))
$(foreach level,$(LEVELS),$(eval CHECK_NETLIST_$(level) ?= $(call check_latest,$(level),v)))
$(foreach level,$(LEVELS),$(eval CHECK_SPEF_$(level) ?= $(firstword $(wildcard $(BUILD)/$(level)/final.spef))))

check_design = $(foreach level,$(LEVELS),--netlist $(level)=$(or $(CHECK_NETLIST_$(level)),$(BUILD)/$(level)/final.v) \
	$(if $(CHECK_SPEF_$(level)),--spef $(level)=$(CHECK_SPEF_$(level))))

.PHONY: checks checks-layout checks-timing checks-synthetic checks-selftest checks-signoff-parasitics
.PHONY: check-clock-insertion check-flat-timing
.PHONY: check-clock-slew check-store-lead $(foreach level,$(LEVELS),check-slvt-$(level) check-hold-$(level) check-utilization-$(level))
.PHONY: $(addprefix check-gds-,$(LEVELS)) check-spares-uakari_pre

# Layout checks of each level
$(addprefix check-slvt-,$(LEVELS)): check-slvt-%:
	$(PYTHON) $(CHECKS_DIR)/slvt_share.py $(or $(CHECK_DEF_$*),$(BUILD)/$*/final.def) --build $(BUILD)

$(addprefix check-hold-,$(LEVELS)): check-hold-%:
	$(PYTHON) $(CHECKS_DIR)/hold_buffer_area.py $(or $(CHECK_DEF_$*),$(BUILD)/$*/final.def) --build $(BUILD) \
		--pattern '$(HOLD_BUFFER_PATTERN)' $(HOLD_BARS_$*)

$(addprefix check-utilization-,$(LEVELS)): check-utilization-%:
	$(PYTHON) $(CHECKS_DIR)/utilization.py $(or $(CHECK_DEF_$*),$(BUILD)/$*/final.def) --build $(BUILD)

# Spare cell groups of the top within reach of every register
check-spares-uakari_pre:
	$(PYTHON) $(CHECKS_DIR)/spare_cells.py $(or $(CHECK_DEF_uakari_pre),$(BUILD)/uakari_pre/final.def) --build $(BUILD)

# Merged GDS of each level against the kit's and the partitions' GDS files
$(addprefix check-gds-,$(LEVELS)): check-gds-%:
	$(PYTHON) $(CHECKS_DIR)/gds_cells.py $(or $(CHECK_GDS_$*),$(BUILD)/$*/final.gds) --top $* \
		$(addprefix --gds ,$(ASAP7_GDS) $(layout_gds_blocks_$*))

# Flat timing checks across both levels
check-clock-insertion:
	$(PYTHON) $(CHECKS_DIR)/clock_insertion.py $(check_design) --sdc constraints/uakari_pre.func.sdc \
		--out $(CHECKS_BUILD)/clock_insertion

check-flat-timing:
	$(PYTHON) $(CHECKS_DIR)/flat_timing.py $(check_design) --mode func=constraints/uakari_pre.func.sdc \
		--mode shift=constraints/uakari_pre.shift.sdc --jobs $(CHECK_JOBS) --out $(CHECKS_BUILD)/flat_timing

# Lead of each pair's store clock pins over its registers (DR-12), from the flat insertion check's records
# The records are made afresh, and the lead is judged on them even where a window of the insertion check fails,
# which that check reports itself.
STORE_LEAD_RECORDS = $(CHECKS_BUILD)/clock_insertion/insertion_slow.records

check-store-lead:
	rm -f $(STORE_LEAD_RECORDS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-insertion > /dev/null 2>&1 || true
	$(PYTHON) $(CHECKS_DIR)/store_lead.py $(STORE_LEAD_RECORDS)

check-clock-slew:
	$(PYTHON) $(CHECKS_DIR)/clock_slew.py $(check_design) --constraints constraints --jobs $(CHECK_JOBS) \
		--out $(CHECKS_BUILD)/clock_slew

# Clock arrival at the top's lock-up latches against their launching flops, at SS and FF in both modes (a trace,
# not a check): places, leaf wires and where the falling edge falls behind the rising one in the tree
.PHONY: lockup-trace
lockup-trace:
	$(PYTHON) $(CHECKS_DIR)/lockup_trace.py --def $(or $(CHECK_DEF_uakari_pre),$(BUILD)/uakari_pre/final.def) \
		--spef $(or $(CHECK_SPEF_uakari_pre),$(BUILD)/uakari_pre/final.spef) --build $(BUILD) \
		--mode func=constraints/uakari_pre.func.sdc --mode shift=constraints/uakari_pre.shift.sdc \
		--jobs $(CHECK_JOBS) --out $(CHECKS_BUILD)/lockup_trace

# Every check runs even when an earlier one failed, and the last line counts them.
CHECK_TARGETS := $(foreach level,$(LEVELS),check-slvt-$(level) check-hold-$(level) check-utilization-$(level)) \
	check-spares-uakari_pre $(addprefix check-gds-,$(LEVELS)) check-clock-insertion check-store-lead check-flat-timing \
	check-clock-slew

checks:
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Flat checks again on sign-off's own extraction
# Sign-off extracts every level again with its own settings, and its wires carry about a tenth less capacitance than
# the layout flow's extraction. It writes one file a corner, and the SS file serves both corners here only while
# the three are the same extraction.
FLAT_CHECKS := check-clock-insertion check-store-lead check-flat-timing check-clock-slew
signoff_parasitics = $(or $(SIGNOFF_PARASITICS_$(1)),$(BUILD)/signoff_$(1)/parasitics)
SIGNOFF_PARASITICS_CHECKS_BUILD ?= $(BUILD)/checks_signoff_parasitics

checks-signoff-parasitics:
	@for folder in $(foreach level,$(LEVELS),$(call signoff_parasitics,$(level))); do \
		if ! cmp -s $$folder/SS.spef $$folder/FF.spef || ! cmp -s $$folder/SS.spef $$folder/TT.spef; then \
			echo "CHECK signoff_parasitics FAIL $$folder: SS, TT and FF files missing or not the same"; exit 1; \
		fi; \
	done
	@passed=0; failed=0; \
	for target in $(FLAT_CHECKS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
				CHECKS_BUILD=$(SIGNOFF_PARASITICS_CHECKS_BUILD) \
				$(foreach level,$(LEVELS),CHECK_SPEF_$(level)=$(call signoff_parasitics,$(level))/SS.spef); then \
			passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Synthetic two-level design: the timing checks must read it exactly and pass it
checks-synthetic:
	$(PYTHON) $(CHECKS_DIR)/test_synthetic.py $(CHECKS_BUILD)/synthetic/good

# Each check on an input made to fail it: the target passes only where every check fails for the stated reason.
SYNTHETIC_LATE := $(CHECKS_BUILD)/synthetic/late
SYNTHETIC_LATCH := $(CHECKS_BUILD)/synthetic/latch_from_port
BAD := $(CHECKS_BUILD)/bad
late_design = $(foreach level,uakari_pre fft_lane paganin_filter,--netlist $(level)=$(SYNTHETIC_LATE)/$(level).v \
	--spef $(level)=$(SYNTHETIC_LATE)/$(level).spef)
latch_design = $(foreach level,uakari_pre fft_lane paganin_filter,--netlist $(level)=$(SYNTHETIC_LATCH)/$(level).v \
	--spef $(level)=$(SYNTHETIC_LATCH)/$(level).spef)
SELFTESTS := \
	"slvt_share|fft_lane 40.00%|$(CHECKS_DIR)/slvt_share.py $(BAD)/slvt_share.def" \
	"hold_buffer_area|hold 20.00%|$(CHECKS_DIR)/hold_buffer_area.py $(BAD)/hold_buffer_area.def" \
	"hold_buffer_area|all buffers [0-9.]+% \(limit 1%\)|$(CHECKS_DIR)/hold_buffer_area.py $(BAD)/hold_buffer_area.def \
		--limit-pct 50 --buffer-limit-pct 1" \
	"utilization|fft_lane 65.00%|$(CHECKS_DIR)/utilization.py $(BAD)/utilization.def" \
	"utilization|channels 10.000 to 14.000 um|$(CHECKS_DIR)/utilization.py $(BAD)/channels/uakari_pre.def \
		--build $(BAD)/channels" \
	"clock_insertion|skew 2[0-9.]+ ps \(limit 100\)|$(CHECKS_DIR)/clock_insertion.py $(late_design) \
		--sdc $(SYNTHETIC_LATE)/func.sdc --out $(SYNTHETIC_LATE)/insertion" \
	"clock_insertion|lock-up latch scan_lockup_0_0/CLK: no single launching flop|$(CHECKS_DIR)/clock_insertion.py \
		$(latch_design) --sdc $(SYNTHETIC_LATCH)/func.sdc --out $(SYNTHETIC_LATCH)/insertion" \
	"flat_timing|hold WNS -[0-9.]+ ps|$(CHECKS_DIR)/flat_timing.py $(late_design) \
		--mode func=$(SYNTHETIC_LATE)/func.sdc --jobs $(CHECK_JOBS) --out $(SYNTHETIC_LATE)/timing" \
	"spare_cells|farthest register 88.7 um \(limit 60 um\), 1 beyond|$(CHECKS_DIR)/spare_cells.py \
		$(BAD)/spare_cells.def --build $(BAD)/channels" \
	"spare_cells|0 beyond, 1 incomplete groups|$(CHECKS_DIR)/spare_cells.py $(BAD)/spare_cells_incomplete.def \
		--build $(BAD)/channels" \
	"spare_cells|2 beyond, 1 cells of 1 groups in use|$(CHECKS_DIR)/spare_cells.py $(BAD)/spare_cells_in_use.def \
		--build $(BAD)/channels" \
	"store_lead|pair 0 lead 60.0 ps|$(CHECKS_DIR)/store_lead.py $(BAD)/store_lead.records --pairs 2" \
	"clock_slew|against 5 ps .* [0-9]+ pins over|$(CHECKS_DIR)/clock_slew.py $(late_design) --level uakari_pre \
		--constraints $(SYNTHETIC_LATE)/limited --out $(SYNTHETIC_LATE)/slew" \
	"clock_slew|uakari_pre.func.sdc sets no clock-path max transition|$(CHECKS_DIR)/clock_slew.py $(late_design) \
		--level uakari_pre --constraints $(SYNTHETIC_LATE)/unlimited --out $(SYNTHETIC_LATE)/no_slew_limit"

checks-selftest:
	$(PYTHON) $(CHECKS_DIR)/make_bad_inputs.py $(BAD)
	$(PYTHON) $(CHECKS_DIR)/make_synthetic.py $(SYNTHETIC_LATE) --late-filter 6
	$(PYTHON) $(CHECKS_DIR)/make_synthetic.py $(SYNTHETIC_LATCH) --lockup-latch port
	@passed=0; failed=0; \
	for case in $(SELFTESTS); do \
		IFS='|' read -r name reason command <<< "$$case"; \
		output=$$($(PYTHON) $$command 2>&1); status=$$?; \
		line=$$(grep "^CHECK $$name " <<< "$$output"); \
		if [ $$status -ne 0 ] && grep -Eq "^CHECK $$name FAIL .*$$reason" <<< "$$line"; then \
			passed=$$((passed + 1)); echo "failed as it must: $$line"; \
		else \
			failed=$$((failed + 1)); echo "$$output" | tail -n 5; echo "NOT FAILED AS EXPECTED: $$name (exit $$status)"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
