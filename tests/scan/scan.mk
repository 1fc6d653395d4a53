# Scan flush of the routed netlists (build/LEVEL/final.v) and reset X check of the RTL, for every level, the top's
# reset X check on its routed netlists too, and their faulty-input runs

LEVELS ?= fft_lane paganin_filter uakari_pre
BUILD ?= build
PYTHON ?= python3
SCAN_THREADS ?= 2
SCAN_MODES ?= four-state verilator
SCAN_RUN := SCAN_THREADS=$(SCAN_THREADS) $(PYTHON) scripts/scan/scan_run.py
XCHECK_ROUTED ?= uakari_pre

.PHONY: scan-flush xcheck scan-demo $(addprefix scan-flush-,$(LEVELS)) $(addprefix xcheck-,$(LEVELS))
.PHONY: scan-flush-demo xcheck-demo

scan-flush: $(addprefix scan-flush-,$(LEVELS))

xcheck: $(addprefix xcheck-,$(LEVELS))

$(addprefix scan-flush-,$(LEVELS)): scan-flush-%:
	$(SCAN_RUN) flush $* $(addprefix --mode ,$(SCAN_MODES)) --out $(BUILD)/scan/$*/flush

$(addprefix xcheck-,$(LEVELS)): xcheck-%:
	$(SCAN_RUN) xcheck $* --out $(BUILD)/scan/$*/xcheck
	$(if $(filter $*,$(XCHECK_ROUTED)),$(SCAN_RUN) xcheck $* --routed --out $(BUILD)/scan/$*/xcheck_routed)

# Each faulty input must fail its check by the bench's verdict; the target fails if a check passes or cannot run.
scan-demo: scan-flush-demo xcheck-demo

# The lane with the scan enable and data pins of one flop exchanged (its chain still traces), alone and inside the
# routed top, the top with the scan inputs of two flops on chains 0 and 1 exchanged (simulated although its trace
# already fails), and the top with a lock-up latch clocked from the flop that it feeds (failed by the trace alone)
scan-flush-demo:
	$(SCAN_RUN) corrupt fft_lane --mode se-d --out $(BUILD)/scan/demo/fft_lane_se_d.v
	$(SCAN_RUN) flush fft_lane --expect-fail --mode four-state \
		--netlist fft_lane=$(BUILD)/scan/demo/fft_lane_se_d.v --out $(BUILD)/scan/demo/flush_fft_lane_se_d
	$(SCAN_RUN) flush uakari_pre --expect-fail --mode four-state \
		--netlist fft_lane=$(BUILD)/scan/demo/fft_lane_se_d.v --out $(BUILD)/scan/demo/flush_uakari_pre_lane_se_d
	$(SCAN_RUN) corrupt uakari_pre --mode cross --out $(BUILD)/scan/demo/uakari_pre_cross.v
	$(SCAN_RUN) flush uakari_pre --expect-fail --keep-going --mode four-state \
		--netlist uakari_pre=$(BUILD)/scan/demo/uakari_pre_cross.v --out $(BUILD)/scan/demo/flush_uakari_pre_cross
	$(SCAN_RUN) corrupt uakari_pre --mode lockup-clock --out $(BUILD)/scan/demo/uakari_pre_lockup_clock.v
	$(SCAN_RUN) flush uakari_pre --expect-fail --mode four-state \
		--netlist uakari_pre=$(BUILD)/scan/demo/uakari_pre_lockup_clock.v \
		--out $(BUILD)/scan/demo/flush_uakari_pre_lockup_clock
	@echo "scan flush demo: every faulty netlist failed"

# The lane with the reset of its valid flags taken out, the filter with no reset at all, and the routed top with its
# core reset input tied inactive
xcheck-demo:
	$(SCAN_RUN) edit rtl/fft_lane/fft_lane.sv --find "            valid_q <= '0;" --replace "" \
		--out $(BUILD)/scan/demo/fft_lane_no_valid_reset.sv
	$(SCAN_RUN) xcheck fft_lane --expect-fail \
		--replace rtl/fft_lane/fft_lane.sv=$(BUILD)/scan/demo/fft_lane_no_valid_reset.sv \
		--out $(BUILD)/scan/demo/xcheck_fft_lane_no_valid_reset
	$(SCAN_RUN) xcheck paganin_filter --expect-fail --plusarg +rst_cycles=0 \
		--out $(BUILD)/scan/demo/xcheck_paganin_filter_no_reset
	$(SCAN_RUN) corrupt uakari_pre --mode reset-tie --out $(BUILD)/scan/demo/uakari_pre_no_core_reset.v
	$(SCAN_RUN) xcheck uakari_pre --routed --expect-fail \
		--netlist uakari_pre=$(BUILD)/scan/demo/uakari_pre_no_core_reset.v \
		--out $(BUILD)/scan/demo/xcheck_uakari_pre_no_core_reset
	@echo "reset X check demo: every faulty input failed"
