# Release 1.2 layout: the CONTRAST flag as a functional ECO on release 1.1's routed top
# The patch and the repair are stages on build/uakari_pre/final.odb, which make builds with release 1.1's own
# scripts. The final stage and the GDS merge are release 1.1's. Each rule waits on the content stamps of its inputs,
# so a stage is redone when an input's content changes, not its date.

CONTRAST_LIBERTY := $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,RVT LVT,\
	$(firstword $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(kind)_$(flavour)_SS_nldm_2*.lib*))))
CONTRAST_RUN = FLOW_LEVEL=uakari_pre FLOW_BUILD=$(CONTRAST) FLOW_THREADS=$(THREADS) $(LAYOUT_RUN)

.PHONY: route-uakari_pre_contrast patch-uakari_pre_contrast picture-routed-uakari_pre_contrast \
	trunk-neighbours-uakari_pre_contrast

# Cones of the new and changed registers
CONTRAST_BOXES := fft_lane:rtl/fft_lane/fft_lane.sv paganin_filter:rtl/paganin_filter/paganin_filter.sv \
	fakeram_256x128:rtl/macro_models/fakeram_256x128.sv

$(CONTRAST)/cone.tcl $(CONTRAST)/reports/cone.txt &: \
		$(call content,$(CONTRAST)/synth.v $(BUILD)/uakari_pre/synth.v eco/contrast/cone.py)
	@mkdir -p $(CONTRAST)/reports
	$(PYTHON) eco/contrast/cone.py --frozen $(BUILD)/uakari_pre/synth.v --patched $(CONTRAST)/synth.v \
		$(addprefix --liberty ,$(CONTRAST_LIBERTY)) $(addprefix --box ,$(CONTRAST_BOXES)) \
		--tcl $(CONTRAST)/cone.tcl --report $(CONTRAST)/reports/cone.txt

# Blockages beside the clock trunk, from the database each routing stage starts on
$(CONTRAST)/guard_patch.tcl: $(call content,$(BUILD)/uakari_pre/final.def eco/contrast/trunk_guard.py)
	@mkdir -p $(CONTRAST)
	$(PYTHON) eco/contrast/trunk_guard.py $(BUILD)/uakari_pre/final.def --out $@

$(CONTRAST)/guard_eco.tcl: $(call content,$(CONTRAST)/patch.def eco/contrast/trunk_guard.py)
	$(PYTHON) eco/contrast/trunk_guard.py $(CONTRAST)/patch.def --out $@

# Patch and repair on the routed database
CONTRAST_STAGE_FILES := eco/contrast/detail_route.tcl $(LAYOUT_LIBRARY) flow/lib/scan.tcl flow/uakari_pre/setup.tcl \
	flow/uakari_pre/clock.tcl flow/uakari_pre/route.tcl

$(CONTRAST)/patch.odb $(CONTRAST)/patch.def $(CONTRAST)/patch.v &: $(call content,$(BUILD)/uakari_pre/final.odb \
		$(CONTRAST)/cone.tcl $(CONTRAST)/guard_patch.tcl eco/contrast/patch.tcl $(CONTRAST_STAGE_FILES))
	@mkdir -p $(CONTRAST)/logs
	FLOW_ECO_START=$(BUILD)/uakari_pre/final.odb FLOW_ECO_CONE=$(CONTRAST)/cone.tcl \
		FLOW_ECO_GUARD=$(CONTRAST)/guard_patch.tcl $(CONTRAST_RUN) eco/contrast/patch.tcl \
		> $(CONTRAST)/logs/patch.log 2>&1 || { tail -n 30 $(CONTRAST)/logs/patch.log; exit 1; }

$(CONTRAST)/eco.odb $(CONTRAST)/eco.def $(CONTRAST)/eco.v &: $(call content,$(CONTRAST)/patch.odb \
		$(CONTRAST)/guard_eco.tcl eco/contrast/repair.tcl $(CONTRAST_STAGE_FILES) flow/uakari_pre/eco.tcl \
		flow/lib/top_clock.tcl)
	FLOW_ECO_GUARD=$(CONTRAST)/guard_eco.tcl $(CONTRAST_RUN) eco/contrast/repair.tcl > $(CONTRAST)/logs/eco.log 2>&1 \
		|| { tail -n 30 $(CONTRAST)/logs/eco.log; exit 1; }

# Fill, final views, extraction and reports, as every level's final stage
$(CONTRAST)/final.odb $(CONTRAST)/final.def $(CONTRAST)/final.v $(CONTRAST)/final.spef &: $(call content,\
		$(CONTRAST)/eco.odb flow/lib/stage_finish.tcl $(LAYOUT_LIBRARY) flow/uakari_pre/setup.tcl flow/uakari_pre/clock.tcl)
	FLOW_ROUTED=eco $(CONTRAST_RUN) flow/lib/stage_finish.tcl > $(CONTRAST)/logs/final.log 2>&1 \
		|| { tail -n 30 $(CONTRAST)/logs/final.log; exit 1; }

$(CONTRAST)/final.gds: $(call content,$(CONTRAST)/final.def flow/lib/merge_gds.py $(layout_gds_blocks_uakari_pre))
	$(PYTHON) flow/lib/merge_gds.py --def $(CONTRAST)/final.def --top uakari_pre --tech $(ASAP7)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(abspath $(ASAP7_LEFS) $(layout_lefs_uakari_pre))) \
		$(addprefix --gds ,$(ASAP7_GDS) $(layout_gds_blocks_uakari_pre)) --allow-empty 'fake.*' --out $@ \
		> $(CONTRAST)/logs/gds.log 2>&1 || { tail -n 20 $(CONTRAST)/logs/gds.log; exit 1; }

patch-uakari_pre_contrast: $(CONTRAST)/patch.odb
	@grep -v '^  swept\|^clock' $(CONTRAST)/reports/patch.txt

route-uakari_pre_contrast: $(CONTRAST)/final.gds
	@cat $(CONTRAST)/reports/final.figures

# The ECO's wires beside, over and under the clock riser and its west branch, net by net against release 1.1's top
CONTRAST_TRUNK_NETS := clk_riser_net clk_west_net

$(CONTRAST)/reports/trunk_neighbours.rst: $(call content,$(BUILD)/uakari_pre/final.def $(CONTRAST)/final.def \
		eco/contrast/trunk_neighbours.py eco/contrast/trunk_guard.py)
	$(PYTHON) eco/contrast/trunk_neighbours.py --start $(BUILD)/uakari_pre/final.def --final $(CONTRAST)/final.def \
		$(addprefix --net ,$(CONTRAST_TRUNK_NETS)) --min-length 0.5 --out $@

trunk-neighbours-uakari_pre_contrast: $(CONTRAST)/reports/trunk_neighbours.rst
	@cat $<

# Sign-off of the ECO'd top and the project's own checks on it
# The own checks take the ECO'd top in place of release 1.1's top and keep the partitions' final layouts, so the
# flat checks time both levels across the patched top.
CONTRAST_CHECK_VARS = CHECK_DEF_uakari_pre=$(CONTRAST)/final.def CHECK_NETLIST_uakari_pre=$(CONTRAST)/final.v \
	CHECK_SPEF_uakari_pre=$(CONTRAST)/final.spef CHECK_GDS_uakari_pre=$(CONTRAST)/final.gds
CONTRAST_CHANGED_RTL = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/contrast/rtl.patch)
CONTRAST_STEPS := signoff-uakari_pre_contrast scan-flush-uakari_pre_contrast xcheck-uakari_pre_contrast \
	checks-uakari_pre_contrast checks-signoff-parasitics-uakari_pre_contrast check-floorplan-final-uakari_pre_contrast

.PHONY: $(CONTRAST_STEPS)

signoff-uakari_pre_contrast: $(CONTRAST)/final.gds $(CONTRAST_DESIGN) \
		$(foreach block,$(PARTITIONS),$(call partition_views,$(block)))
	$(SIGNOFF) run signoff/uakari_pre_contrast.toml $(SIGNOFF_FLAGS) -j $(THREADS) -D contrast=$(CONTRAST) \
		--out $(BUILD)/signoff_uakari_pre_contrast

checks-uakari_pre_contrast: $(CONTRAST)/final.gds
	$(MAKE) --no-print-directory checks $(CONTRAST_CHECK_VARS) CHECKS_BUILD=$(BUILD)/checks_contrast

checks-signoff-parasitics-uakari_pre_contrast:
	$(MAKE) --no-print-directory checks-signoff-parasitics $(CONTRAST_CHECK_VARS) \
		SIGNOFF_PARASITICS_uakari_pre=$(BUILD)/signoff_uakari_pre_contrast/parasitics \
		SIGNOFF_PARASITICS_CHECKS_BUILD=$(BUILD)/checks_contrast_signoff_parasitics

scan-flush-uakari_pre_contrast: $(CONTRAST)/final.v
	$(SCAN_RUN) flush uakari_pre $(addprefix --mode ,$(SCAN_MODES)) --netlist uakari_pre=$(CONTRAST)/final.v \
		--report uakari_pre=$(CONTRAST)/reports/scan.chains --out $(BUILD)/scan/uakari_pre_contrast/flush

xcheck-uakari_pre_contrast: $(CONTRAST_DESIGN)
	$(SCAN_RUN) xcheck uakari_pre $(foreach file,$(CONTRAST_CHANGED_RTL),--replace $(file)=$(CONTRAST_SRC)/$(file)) \
		--out $(BUILD)/scan/uakari_pre_contrast/xcheck

check-floorplan-final-uakari_pre_contrast: $(CONTRAST)/final.def
	$(PYTHON) scripts/check_floorplan.py uakari_pre --build $(BUILD) --def $< --routed

# Picture of the ECO'd top for the documents
doc/images/uakari_pre_contrast_routed.png: $(call content,$(CONTRAST)/final.def flow/lib/picture.tcl \
		flow/lib/shrink_picture.py)
	@mkdir -p $(@D)
	FLOW_LEVEL=uakari_pre FLOW_BUILD=$(CONTRAST) FLOW_STAGE=final FLOW_PICTURE=$(CONTRAST)/final.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/lib/picture.tcl \
		> $(CONTRAST)/logs/picture_final.log 2>&1 || { tail -n 20 $(CONTRAST)/logs/picture_final.log; exit 1; }
	$(PYTHON) flow/lib/shrink_picture.py $(CONTRAST)/final.png $@ --width 800

picture-routed-uakari_pre_contrast: doc/images/uakari_pre_contrast_routed.png
