# Release 1.4: release 1.3 with STATUS.CLAMPED and IRQ_CLAMPED_EN
# The ECO's patches are applied to a copy of rtl/, tb/ and the top's description under the build folder, so that the
# sources of release 1.3 stay as they are.

CLAMPED := $(BUILD)/uakari_pre_clamped
CLAMPED_SRC := $(CLAMPED)/src
CLAMPED_DESIGN := $(CLAMPED)/uakari_pre.json
CLAMPED_PATCHES := eco/clamped/rtl.patch $(wildcard eco/clamped/bench.patch)
CLAMPED_COPIED := $(sort $(shell find rtl tb -type f ! -path '*/__pycache__/*')) designs/uakari_pre.json

.PHONY: clamped-src synth-uakari_pre_clamped bench-uakari_pre_clamped
.PHONY: sim-uakari_pre_clamped sim-collisions-uakari_pre_clamped

clamped-src: $(CLAMPED_DESIGN)

# Patched copy
# The copy is made afresh in a folder of its own and takes its place only once every hunk has applied. A hunk that
# needs fuzz fails too, because its context no longer matches release 1.3. Like every rule of the ECO chain, it
# waits on the content stamps of its inputs (the Makefile's "content"), so a patch or a source file whose date alone
# changed sets nothing in motion.
$(CLAMPED_DESIGN): $(call content,$(CLAMPED_PATCHES) $(CLAMPED_COPIED) scripts/copy_design.py)
	rm -rf $(CLAMPED_SRC) $(CLAMPED_SRC).new
	mkdir -p $(CLAMPED_SRC).new/designs
	cp -R rtl tb $(CLAMPED_SRC).new/
	cp designs/uakari_pre.json $(CLAMPED_SRC).new/designs/
	for patch in $(abspath $(CLAMPED_PATCHES)); do \
		patch -d $(CLAMPED_SRC).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "$$patch does not apply to release 1.3; rejects in $(CLAMPED_SRC).new"; exit 1; }; \
	done
	mv $(CLAMPED_SRC).new $(CLAMPED_SRC)
	$(PYTHON) scripts/copy_design.py $(CLAMPED_SRC)/designs/uakari_pre.json --copy $(CLAMPED_SRC) --folders rtl tb \
		--out $@

# Every file of the copy is made with its description.
$(CLAMPED_SRC)/%: $(CLAMPED_DESIGN) ;

# Synthesis
# The patched top is synthesized as the top of release 1.3 is, with the same black boxes and partition views. A file
# that a patch adds under rtl/common or rtl/uakari_pre joins the top's sources.
clamped_added = $(filter rtl/common/%.sv rtl/uakari_pre/%.sv,\
	$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(CLAMPED_PATCHES)))
RTL_uakari_pre_clamped = $(addprefix $(CLAMPED_SRC)/,$(sort $(RTL_uakari_pre) $(clamped_added)))
BOX_RTL_uakari_pre_clamped = $(addprefix $(CLAMPED_SRC)/,$(BOX_RTL_uakari_pre))
BOXES_uakari_pre_clamped = $(BOXES_uakari_pre)
VIEWS_uakari_pre_clamped = $(VIEWS_uakari_pre)
SYNTH_TOP_uakari_pre_clamped = uakari_pre
SYNTH_SDC_uakari_pre_clamped = constraints/uakari_pre.func.sdc

$(CLAMPED)/synth.v: $(call content,$(VIEWS_uakari_pre_clamped))

synth-uakari_pre_clamped: $(CLAMPED)/synth.v

# Sign-off's checks on the sources of the copy
# The configuration finds the copy through its variable, so the run follows BUILD.
CLAMPED_CHECKS ?= lock,design,bench

bench-uakari_pre_clamped: $(CLAMPED_DESIGN)
	$(SIGNOFF) run signoff/uakari_pre_clamped.toml --only $(CLAMPED_CHECKS) -j $(THREADS) -D clamped=$(CLAMPED) \
		--out $(BUILD)/ci/bench-uakari_pre_clamped

# Simulations of the copy
# Every run, and the runs that need the register timing probe: those of release 1.3 and any that the patched
# description adds under "probe_runs". Both use one build folder, and the simulator is not built again while its
# inputs and options stay the same.
sim-uakari_pre_clamped: $(CLAMPED_DESIGN)
	$(PYTHON) tb/bench.py verilator uakari_pre --design $(CLAMPED_DESIGN) --out $(BUILD)/bench/uakari_pre_clamped \
		--threads $(BENCH_THREADS)

sim-collisions-uakari_pre_clamped: $(CLAMPED_DESIGN)
	$(PYTHON) tb/bench.py verilator uakari_pre --design $(CLAMPED_DESIGN) --out $(BUILD)/bench/uakari_pre_clamped \
		--threads $(BENCH_THREADS) --probe
