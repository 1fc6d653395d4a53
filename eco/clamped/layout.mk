# Release 1.4 layout: CLAMPED as a metal-only change on release 1.3's routed top
# The change is a stage on build/uakari_pre/final.odb, which make builds with release 1.3's own scripts. The final
# stage and the GDS merge are release 1.3's. Each rule waits on the content stamps of its inputs, so a stage is redone
# when an input's content changes, not its date.

CLAMPED_LIBERTY := $(foreach flavour,RVT LVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(kind)_$(flavour)_SS_nldm_2*.lib*))))
CLAMPED_BOXES := fft_lane:rtl/fft_lane/fft_lane.sv paganin_filter:rtl/paganin_filter/paganin_filter.sv \
	fakeram_256x128:rtl/macro_models/fakeram_256x128.sv
CLAMPED_RUN = FLOW_LEVEL=uakari_pre FLOW_BUILD=$(CLAMPED) FLOW_THREADS=$(THREADS) $(LAYOUT_RUN)
CLAMPED_POINTS = $(PYTHON) eco/clamped/points.py $(addprefix --liberty ,$(CLAMPED_LIBERTY)) \
	$(addprefix --box ,$(CLAMPED_BOXES))

.PHONY: points-uakari_pre_clamped eco-uakari_pre_clamped route-uakari_pre_clamped check-eco-uakari_pre_clamped

# The logic that differs: registers added by the patched synthesis, and those whose data input it changes
$(CLAMPED)/reports/difference.txt: $(call content,$(BUILD)/uakari_pre/synth.v $(CLAMPED)/synth.v eco/clamped/points.py \
		eco/clamped/netlist.py)
	@mkdir -p $(CLAMPED)/reports
	$(CLAMPED_POINTS) --difference --vectors 4096 --netlist $(BUILD)/uakari_pre/synth.v --patched $(CLAMPED)/synth.v \
		> $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# Nets of the start that the change connects to, by their function
$(CLAMPED)/points.tcl $(CLAMPED)/reports/points.txt &: $(call content,$(BUILD)/uakari_pre/final.v \
		eco/clamped/points.py eco/clamped/netlist.py)
	@mkdir -p $(CLAMPED)/reports
	$(CLAMPED_POINTS) --netlist $(BUILD)/uakari_pre/final.v --tcl $(CLAMPED)/points.tcl \
		--report $(CLAMPED)/reports/points.txt

points-uakari_pre_clamped: $(CLAMPED)/points.tcl

# The start's scan chain record is written by the top's own stages with its final database.
$(BUILD)/uakari_pre/reports/scan.chains: $(BUILD)/uakari_pre/final.odb ;

# The change on the routed database
CLAMPED_STAGE_FILES := eco/clamped/spare_eco.tcl eco/clamped/change.tcl $(LAYOUT_LIBRARY) flow/uakari_pre/setup.tcl \
	flow/uakari_pre/clock.tcl flow/uakari_pre/route.tcl

$(CLAMPED)/eco.odb $(CLAMPED)/eco.def $(CLAMPED)/eco.v &: $(call content,$(BUILD)/uakari_pre/final.odb \
		$(BUILD)/uakari_pre/reports/scan.chains $(CLAMPED)/points.tcl $(CLAMPED_STAGE_FILES))
	@mkdir -p $(CLAMPED)/logs $(CLAMPED)/reports
	FLOW_ECO_START=$(BUILD)/uakari_pre/final.odb FLOW_ECO_POINTS=$(CLAMPED)/points.tcl \
		$(CLAMPED_RUN) eco/clamped/spare_eco.tcl > $(CLAMPED)/logs/eco.log 2>&1 \
		|| { tail -n 30 $(CLAMPED)/logs/eco.log; exit 1; }

# The map of spare flops and the chain record are written by the change's stage with its database.
$(CLAMPED)/reports/spare_flops.map $(CLAMPED)/reports/scan.chains: $(CLAMPED)/eco.odb ;

eco-uakari_pre_clamped: $(CLAMPED)/eco.odb
	@grep -v '^  rerouted' $(CLAMPED)/reports/spare_eco.txt

# Fill (none is added, since no cell moved), final views, extraction and reports, as every level's final stage
$(CLAMPED)/final.odb $(CLAMPED)/final.def $(CLAMPED)/final.v $(CLAMPED)/final.spef &: $(call content,\
		$(CLAMPED)/eco.odb flow/lib/stage_finish.tcl $(LAYOUT_LIBRARY) flow/uakari_pre/setup.tcl flow/uakari_pre/clock.tcl)
	FLOW_ROUTED=eco $(CLAMPED_RUN) flow/lib/stage_finish.tcl > $(CLAMPED)/logs/final.log 2>&1 \
		|| { tail -n 30 $(CLAMPED)/logs/final.log; exit 1; }

$(CLAMPED)/final.gds: $(call content,$(CLAMPED)/final.def flow/lib/merge_gds.py $(layout_gds_blocks_uakari_pre))
	$(PYTHON) flow/lib/merge_gds.py --def $(CLAMPED)/final.def --top uakari_pre --tech $(ASAP7)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(abspath $(ASAP7_LEFS) $(layout_lefs_uakari_pre))) \
		$(addprefix --gds ,$(ASAP7_GDS) $(layout_gds_blocks_uakari_pre)) --allow-empty 'fake.*' --out $@ \
		> $(CLAMPED)/logs/gds.log 2>&1 || { tail -n 20 $(CLAMPED)/logs/gds.log; exit 1; }

route-uakari_pre_clamped: $(CLAMPED)/final.gds
	@cat $(CLAMPED)/reports/final.figures

# The ECO'd netlist's changed and new registers against the patched synthesis, on random assignments
$(CLAMPED)/reports/points_check.txt: $(call content,$(CLAMPED)/final.v $(CLAMPED)/synth.v \
		$(CLAMPED)/reports/spare_flops.map eco/clamped/points.py eco/clamped/netlist.py)
	$(CLAMPED_POINTS) --check --netlist $(CLAMPED)/final.v --patched $(CLAMPED)/synth.v \
		--map $(CLAMPED)/reports/spare_flops.map > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The same comparison with the two spare flops exchanged in the map must fail.
$(CLAMPED)/reports/points_check_selftest.txt: $(call content,$(CLAMPED)/final.v $(CLAMPED)/synth.v \
		$(CLAMPED)/reports/spare_flops.map eco/clamped/points.py eco/clamped/netlist.py)
	awk 'NR == FNR { flop[FNR] = $$2; name[FNR] = $$1; next } END { print name[1], flop[2]; print name[2], flop[1] }' \
		$(CLAMPED)/reports/spare_flops.map $(CLAMPED)/reports/spare_flops.map > $(CLAMPED)/reports/spare_flops_swapped.map
	! $(CLAMPED_POINTS) --check --netlist $(CLAMPED)/final.v --patched $(CLAMPED)/synth.v \
		--map $(CLAMPED)/reports/spare_flops_swapped.map > $@.new || { cat $@.new; echo "swapped map passed"; exit 1; }
	mv $@.new $@

# Setup at SS and hold at FF of every path through the change's cells, in each mode
CLAMPED_MODES := func shift

$(CLAMPED)/reports/new_paths_uakari_pre.%.txt: $(call content,$(CLAMPED)/final.odb $(CLAMPED)/final.spef \
		eco/clamped/new_paths.tcl constraints/uakari_pre.%.sdc $(LAYOUT_LIBRARY) flow/uakari_pre/setup.tcl \
		flow/uakari_pre/clock.tcl)
	FLOW_SDC=constraints/uakari_pre.$*.sdc $(CLAMPED_RUN) eco/clamped/new_paths.tcl \
		> $(CLAMPED)/logs/new_paths_$*.log 2>&1 || { tail -n 20 $(CLAMPED)/logs/new_paths_$*.log; exit 1; }

check-eco-uakari_pre_clamped: $(CLAMPED)/reports/difference.txt $(CLAMPED)/reports/points_check.txt \
		$(CLAMPED)/reports/points_check_selftest.txt \
		$(foreach mode,$(CLAMPED_MODES),$(CLAMPED)/reports/new_paths_uakari_pre.$(mode).txt)
	@tail -n 1 $(CLAMPED)/reports/difference.txt
	@cat $(CLAMPED)/reports/points_check.txt
	@tail -n 1 $(CLAMPED)/reports/points_check_selftest.txt
	@for mode in $(CLAMPED_MODES); do tail -n 1 $(CLAMPED)/reports/new_paths_uakari_pre.$$mode.txt; done

# Sign-off of the ECO'd top and the project's own checks on it
# The own checks take the ECO'd top in place of release 1.3's top and keep the partitions' final layouts, so the
# flat checks time both levels across the changed top.
CLAMPED_CHECK_VARS = CHECK_DEF_uakari_pre=$(CLAMPED)/final.def CHECK_NETLIST_uakari_pre=$(CLAMPED)/final.v \
	CHECK_SPEF_uakari_pre=$(CLAMPED)/final.spef CHECK_GDS_uakari_pre=$(CLAMPED)/final.gds
CLAMPED_CHANGED_RTL = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/clamped/rtl.patch)
CLAMPED_STEPS := signoff-uakari_pre_clamped scan-flush-uakari_pre_clamped xcheck-uakari_pre_clamped \
	checks-uakari_pre_clamped checks-signoff-parasitics-uakari_pre_clamped check-floorplan-final-uakari_pre_clamped \
	check-eco-uakari_pre_clamped

.PHONY: $(CLAMPED_STEPS)

signoff-uakari_pre_clamped: $(CLAMPED)/final.gds $(CLAMPED)/synth.v $(CLAMPED_DESIGN) \
		$(foreach block,$(PARTITIONS),$(call partition_views,$(block)))
	$(SIGNOFF) run signoff/uakari_pre_clamped.toml $(SIGNOFF_FLAGS) -j $(THREADS) -D clamped=$(CLAMPED) \
		--out $(BUILD)/signoff_uakari_pre_clamped

checks-uakari_pre_clamped: $(CLAMPED)/final.gds
	$(MAKE) --no-print-directory checks $(CLAMPED_CHECK_VARS) CHECKS_BUILD=$(BUILD)/checks_clamped

checks-signoff-parasitics-uakari_pre_clamped:
	$(MAKE) --no-print-directory checks-signoff-parasitics $(CLAMPED_CHECK_VARS) \
		SIGNOFF_PARASITICS_uakari_pre=$(BUILD)/signoff_uakari_pre_clamped/parasitics \
		SIGNOFF_PARASITICS_CHECKS_BUILD=$(BUILD)/checks_clamped_signoff_parasitics

scan-flush-uakari_pre_clamped: $(CLAMPED)/final.v
	$(SCAN_RUN) flush uakari_pre $(addprefix --mode ,$(SCAN_MODES)) --netlist uakari_pre=$(CLAMPED)/final.v \
		--report uakari_pre=$(CLAMPED)/reports/scan.chains --out $(BUILD)/scan/uakari_pre_clamped/flush

xcheck-uakari_pre_clamped: $(CLAMPED)/final.v $(CLAMPED_DESIGN)
	$(SCAN_RUN) xcheck uakari_pre $(foreach file,$(CLAMPED_CHANGED_RTL),--replace $(file)=$(CLAMPED_SRC)/$(file)) \
		--out $(BUILD)/scan/uakari_pre_clamped/xcheck
	$(SCAN_RUN) xcheck uakari_pre --routed --netlist uakari_pre=$(CLAMPED)/final.v \
		--out $(BUILD)/scan/uakari_pre_clamped/xcheck_routed

check-floorplan-final-uakari_pre_clamped: $(CLAMPED)/final.def
	$(PYTHON) scripts/check_floorplan.py uakari_pre --build $(BUILD) --def $< --routed

# Picture of the ECO'd top for the documents
doc/images/uakari_pre_clamped_routed.png: $(call content,$(CLAMPED)/final.def flow/lib/picture.tcl \
		flow/lib/shrink_picture.py)
	@mkdir -p $(@D)
	FLOW_LEVEL=uakari_pre FLOW_BUILD=$(CLAMPED) FLOW_STAGE=final FLOW_PICTURE=$(CLAMPED)/final.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/lib/picture.tcl \
		> $(CLAMPED)/logs/picture_final.log 2>&1 || { tail -n 20 $(CLAMPED)/logs/picture_final.log; exit 1; }
	$(PYTHON) flow/lib/shrink_picture.py $(CLAMPED)/final.png $@ --width 800

picture-routed-uakari_pre_clamped: doc/images/uakari_pre_clamped_routed.png
