# Release 1.5: release 1.3's sources with STATUS.CLAMPED (eco/clamped) and the input stream's first-beat admission
# (eco/first_beat), laid out again by the top's own scripts beside the partitions of release 1.3
# The patches are applied in order to a copy of rtl/, tb/ and the top's description under the build folder, so that
# the sources of release 1.3 stay as they are.

RELEASE := $(BUILD)/uakari_pre_1_5
RELEASE_SRC := $(RELEASE)/src
RELEASE_DESIGN := $(RELEASE)/uakari_pre.json
RELEASE_PATCHES := eco/clamped/rtl.patch eco/clamped/bench.patch eco/first_beat/rtl.patch \
	$(wildcard eco/first_beat/bench.patch)
RELEASE_COPIED := $(sort $(shell find rtl tb -type f ! -path '*/__pycache__/*')) designs/uakari_pre.json

.PHONY: release-src synth-uakari_pre_1_5 bench-uakari_pre_1_5 sim-uakari_pre_1_5 sim-collisions-uakari_pre_1_5

release-src: $(RELEASE_DESIGN)

# Patched copy
# The copy is made afresh in a folder of its own and takes its place only once every hunk has applied. A hunk that
# needs fuzz fails too, because its context no longer matches.
$(RELEASE_DESIGN): $(call content,$(RELEASE_PATCHES) $(RELEASE_COPIED) scripts/copy_design.py)
	rm -rf $(RELEASE_SRC) $(RELEASE_SRC).new
	mkdir -p $(RELEASE_SRC).new/designs
	cp -R rtl tb $(RELEASE_SRC).new/
	cp designs/uakari_pre.json $(RELEASE_SRC).new/designs/
	for patch in $(abspath $(RELEASE_PATCHES)); do \
		patch -d $(RELEASE_SRC).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "$$patch does not apply; rejects in $(RELEASE_SRC).new"; exit 1; }; \
	done
	mv $(RELEASE_SRC).new $(RELEASE_SRC)
	$(PYTHON) scripts/copy_design.py $(RELEASE_SRC)/designs/uakari_pre.json --copy $(RELEASE_SRC) --folders rtl tb \
		--out $@

$(RELEASE_SRC)/%: $(RELEASE_DESIGN) ;

# Synthesis
# The patched top is synthesized as release 1.3's top is, with the same black boxes, constraints and partition views.
release_added = $(filter rtl/common/%.sv rtl/uakari_pre/%.sv,\
	$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(RELEASE_PATCHES)))
RELEASE_CHANGED_RTL = $(sort $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(RELEASE_PATCHES)))
RTL_uakari_pre_1_5 = $(addprefix $(RELEASE_SRC)/,$(sort $(RTL_uakari_pre) $(release_added)))
BOX_RTL_uakari_pre_1_5 = $(addprefix $(RELEASE_SRC)/,$(BOX_RTL_uakari_pre))
BOXES_uakari_pre_1_5 = $(BOXES_uakari_pre)
VIEWS_uakari_pre_1_5 = $(VIEWS_uakari_pre)
SYNTH_TOP_uakari_pre_1_5 = uakari_pre
SYNTH_SDC_uakari_pre_1_5 = constraints/uakari_pre.func.sdc

$(RELEASE)/synth.v: $(call content,$(VIEWS_uakari_pre_1_5))

synth-uakari_pre_1_5: $(RELEASE)/synth.v

# Sign-off's checks on the sources of the copy
# The configuration finds the copy through its variable, so the run follows BUILD.
RELEASE_CHECKS ?= lock,design,bench

bench-uakari_pre_1_5: $(RELEASE_DESIGN)
	$(SIGNOFF) run signoff/uakari_pre_1_5.toml --only $(RELEASE_CHECKS) -j $(THREADS) -D release=$(RELEASE) \
		--out $(BUILD)/ci/bench-uakari_pre_1_5

# Simulations of the copy: every run, and the runs that need the register timing probe
sim-uakari_pre_1_5: $(RELEASE_DESIGN)
	$(PYTHON) tb/bench.py verilator uakari_pre --design $(RELEASE_DESIGN) --out $(BUILD)/bench/uakari_pre_1_5 \
		--threads $(BENCH_THREADS)

sim-collisions-uakari_pre_1_5: $(RELEASE_DESIGN)
	$(PYTHON) tb/bench.py verilator uakari_pre --design $(RELEASE_DESIGN) --out $(BUILD)/bench/uakari_pre_1_5 \
		--threads $(BENCH_THREADS) --probe

# Layout by the top's scripts and stages
LAYOUT_FLOW_uakari_pre_1_5 := uakari_pre
layout_own_rules_uakari_pre_1_5 := cts gds

$(foreach stage,$(filter-out $(layout_own_rules_uakari_pre_1_5),$(LAYOUT_STAGES)),\
	$(eval $(call layout_stage,uakari_pre_1_5,$(stage))))
$(eval $(call layout_routing,uakari_pre_1_5))
$(eval $(call top_layout,$(RELEASE)))

.PHONY: place-uakari_pre_1_5 cts-uakari_pre_1_5 global-route-uakari_pre_1_5 route-uakari_pre_1_5

place-uakari_pre_1_5: $(RELEASE)/place_detail.odb
	@cat $(RELEASE)/reports/place_detail.figures

cts-uakari_pre_1_5: $(RELEASE)/cts.odb
	@cat $(RELEASE)/reports/cts.figures $(RELEASE)/reports/cts.clock

global-route-uakari_pre_1_5: $(RELEASE)/global_route.odb
	@cat $(RELEASE)/reports/global_route.figures

route-uakari_pre_1_5: $(RELEASE)/final.gds
	@cat $(RELEASE)/reports/final.figures $(RELEASE)/reports/final.clock

# Sign-off of the release's top and the project's own checks on it
# The own checks take this top in place of release 1.3's and keep the partitions' final layouts, so the flat checks
# time both levels across it.
RELEASE_CHECK_VARS = CHECK_DEF_uakari_pre=$(RELEASE)/final.def CHECK_NETLIST_uakari_pre=$(RELEASE)/final.v \
	CHECK_SPEF_uakari_pre=$(RELEASE)/final.spef CHECK_GDS_uakari_pre=$(RELEASE)/final.gds
RELEASE_STEPS := signoff-uakari_pre_1_5 scan-flush-uakari_pre_1_5 xcheck-uakari_pre_1_5 checks-uakari_pre_1_5 \
	checks-signoff-parasitics-uakari_pre_1_5 check-floorplan-final-uakari_pre_1_5

.PHONY: $(RELEASE_STEPS)

# The partitions' views, the typical ones too, are named by the Makefile after this file is read.
signoff-uakari_pre_1_5: $(RELEASE)/final.gds $(RELEASE)/synth.v $(RELEASE_DESIGN) \
		$$(foreach block,$$(PARTITIONS),$$(call partition_views,$$(block)))
	$(SIGNOFF) run signoff/uakari_pre_1_5.toml $(SIGNOFF_FLAGS) -j $(THREADS) -D release=$(RELEASE) \
		--out $(BUILD)/signoff_uakari_pre_1_5

checks-uakari_pre_1_5: $(RELEASE)/final.gds
	$(MAKE) --no-print-directory checks $(RELEASE_CHECK_VARS) CHECKS_BUILD=$(BUILD)/checks_1_5

checks-signoff-parasitics-uakari_pre_1_5:
	$(MAKE) --no-print-directory checks-signoff-parasitics $(RELEASE_CHECK_VARS) \
		SIGNOFF_PARASITICS_uakari_pre=$(BUILD)/signoff_uakari_pre_1_5/parasitics \
		SIGNOFF_PARASITICS_CHECKS_BUILD=$(BUILD)/checks_1_5_signoff_parasitics

scan-flush-uakari_pre_1_5: $(RELEASE)/final.v $(RELEASE)/reports/scan.chains
	$(SCAN_RUN) flush uakari_pre $(addprefix --mode ,$(SCAN_MODES)) --netlist uakari_pre=$(RELEASE)/final.v \
		--report uakari_pre=$(RELEASE)/reports/scan.chains --out $(BUILD)/scan/uakari_pre_1_5/flush

xcheck-uakari_pre_1_5: $(RELEASE)/final.v $(RELEASE_DESIGN)
	$(SCAN_RUN) xcheck uakari_pre $(foreach file,$(RELEASE_CHANGED_RTL),--replace $(file)=$(RELEASE_SRC)/$(file)) \
		--out $(BUILD)/scan/uakari_pre_1_5/xcheck
	$(SCAN_RUN) xcheck uakari_pre --routed --netlist uakari_pre=$(RELEASE)/final.v \
		--out $(BUILD)/scan/uakari_pre_1_5/xcheck_routed

check-floorplan-final-uakari_pre_1_5: $(RELEASE)/final.def
	$(PYTHON) scripts/check_floorplan.py uakari_pre --build $(BUILD) --def $< --routed

# Picture of the release's top for the documents
doc/images/uakari_pre_1_5_routed.png: $(call content,$(RELEASE)/final.def flow/lib/picture.tcl \
		flow/lib/shrink_picture.py)
	@mkdir -p $(@D)
	FLOW_LEVEL=uakari_pre FLOW_BUILD=$(RELEASE) FLOW_STAGE=final FLOW_PICTURE=$(RELEASE)/final.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/lib/picture.tcl \
		> $(RELEASE)/logs/picture_final.log 2>&1 || { tail -n 20 $(RELEASE)/logs/picture_final.log; exit 1; }
	$(PYTHON) flow/lib/shrink_picture.py $(RELEASE)/final.png $@ --width 800

.PHONY: picture-routed-uakari_pre_1_5
picture-routed-uakari_pre_1_5: doc/images/uakari_pre_1_5_routed.png
