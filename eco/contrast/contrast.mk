# Release 1.2: release 1.1 with the CONTRAST flag
# The ECO's patches are applied to a copy of rtl/, tb/ and the top's description under the build folder, so that the
# sources of release 1.1 stay as they are.

CONTRAST := $(BUILD)/uakari_pre_contrast
CONTRAST_SRC := $(CONTRAST)/src
CONTRAST_DESIGN := $(CONTRAST)/uakari_pre.json
CONTRAST_PATCHES := eco/contrast/rtl.patch $(wildcard eco/contrast/bench.patch)
CONTRAST_COPIED := $(sort $(shell find rtl tb -type f ! -path '*/__pycache__/*')) designs/uakari_pre.json

.PHONY: contrast-src synth-uakari_pre_contrast bench-uakari_pre_contrast
.PHONY: sim-uakari_pre_contrast sim-collisions-uakari_pre_contrast

contrast-src: $(CONTRAST_DESIGN)

# Patched copy
# The copy is made afresh in a folder of its own and takes its place only once every hunk has applied. A hunk that
# needs fuzz fails too, because its context no longer matches release 1.1. Like every rule of the ECO chain, it
# waits on the content stamps of its inputs (the Makefile's "content"), so a patch or a source file whose date alone
# changed sets nothing in motion.
$(CONTRAST_DESIGN): $(call content,$(CONTRAST_PATCHES) $(CONTRAST_COPIED) scripts/copy_design.py)
	rm -rf $(CONTRAST_SRC) $(CONTRAST_SRC).new
	mkdir -p $(CONTRAST_SRC).new/designs
	cp -R rtl tb $(CONTRAST_SRC).new/
	cp designs/uakari_pre.json $(CONTRAST_SRC).new/designs/
	for patch in $(abspath $(CONTRAST_PATCHES)); do \
		patch -d $(CONTRAST_SRC).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "$$patch does not apply to release 1.1; rejects in $(CONTRAST_SRC).new"; exit 1; }; \
	done
	mv $(CONTRAST_SRC).new $(CONTRAST_SRC)
	$(PYTHON) scripts/copy_design.py $(CONTRAST_SRC)/designs/uakari_pre.json --copy $(CONTRAST_SRC) --folders rtl tb \
		--out $@

# Every file of the copy is made with its description.
$(CONTRAST_SRC)/%: $(CONTRAST_DESIGN) ;

# Synthesis
# The patched top is synthesized as the top of release 1.1 is, with the same black boxes and partition views. A file
# that a patch adds under rtl/common or rtl/uakari_pre joins the top's sources.
contrast_added = $(filter rtl/common/%.sv rtl/uakari_pre/%.sv,\
	$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(CONTRAST_PATCHES)))
RTL_uakari_pre_contrast = $(addprefix $(CONTRAST_SRC)/,$(sort $(RTL_uakari_pre) $(contrast_added)))
BOX_RTL_uakari_pre_contrast = $(addprefix $(CONTRAST_SRC)/,$(BOX_RTL_uakari_pre))
BOXES_uakari_pre_contrast = $(BOXES_uakari_pre)
VIEWS_uakari_pre_contrast = $(VIEWS_uakari_pre)
SYNTH_TOP_uakari_pre_contrast = uakari_pre
SYNTH_SDC_uakari_pre_contrast = constraints/uakari_pre.func.sdc

$(CONTRAST)/synth.v: $(call content,$(VIEWS_uakari_pre_contrast))

synth-uakari_pre_contrast: $(CONTRAST)/synth.v

# Sign-off's checks on the sources of the copy
# The configuration finds the copy through its variable, so the run follows BUILD.
CONTRAST_CHECKS ?= lock,design,bench

bench-uakari_pre_contrast: $(CONTRAST_DESIGN)
	$(SIGNOFF) run signoff/uakari_pre_contrast.toml --only $(CONTRAST_CHECKS) -j $(THREADS) -D contrast=$(CONTRAST) \
		--out $(BUILD)/ci/bench-uakari_pre_contrast

# Simulations of the copy
# Every run, and the runs that need the register timing probe: those of release 1.1 and any that the patched
# description adds under "probe_runs". Both use one build folder, and the simulator is not built again while its
# inputs and options stay the same.
sim-uakari_pre_contrast: $(CONTRAST_DESIGN)
	$(PYTHON) tb/bench.py verilator uakari_pre --design $(CONTRAST_DESIGN) --out $(BUILD)/bench/uakari_pre_contrast \
		--threads $(BENCH_THREADS)

sim-collisions-uakari_pre_contrast: $(CONTRAST_DESIGN)
	$(PYTHON) tb/bench.py verilator uakari_pre --design $(CONTRAST_DESIGN) --out $(BUILD)/bench/uakari_pre_contrast \
		--threads $(BENCH_THREADS) --probe
