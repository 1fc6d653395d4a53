# Release 1.2 layout: the CONTRAST flag as a functional ECO on release 1.1's routed top
# The patch and the repair are stages on build/uakari_pre/final.odb, which make builds with release 1.1's own
# scripts. The final stage and the GDS merge are release 1.1's.

CONTRAST_LIBERTY := $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach flavour,RVT LVT,\
	$(firstword $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(kind)_$(flavour)_SS_nldm_2*.lib*))))
CONTRAST_RUN = FLOW_LEVEL=uakari_pre FLOW_BUILD=$(CONTRAST) FLOW_THREADS=$(THREADS) $(LAYOUT_RUN)

.PHONY: route-uakari_pre_contrast patch-uakari_pre_contrast

# Cones of the new and changed registers
$(CONTRAST)/cone.tcl $(CONTRAST)/reports/cone.txt &: $(CONTRAST)/synth.v $(BUILD)/uakari_pre/synth.v eco/contrast/cone.py
	@mkdir -p $(CONTRAST)/reports
	$(PYTHON) eco/contrast/cone.py --frozen $(BUILD)/uakari_pre/synth.v --patched $(CONTRAST)/synth.v \
		$(addprefix --liberty ,$(CONTRAST_LIBERTY)) --box fft_lane:rtl/fft_lane/fft_lane.sv \
		--box paganin_filter:rtl/paganin_filter/paganin_filter.sv --box fakeram_256x128:rtl/macro_models/fakeram_256x128.sv \
		--tcl $(CONTRAST)/cone.tcl --report $(CONTRAST)/reports/cone.txt

# Patch and repair on the routed database
$(CONTRAST)/patch.odb $(CONTRAST)/patch.def $(CONTRAST)/patch.v &: $(BUILD)/uakari_pre/final.odb $(CONTRAST)/cone.tcl \
		eco/contrast/patch.tcl $(LAYOUT_LIBRARY) flow/lib/scan.tcl flow/uakari_pre/setup.tcl flow/uakari_pre/clock.tcl \
		flow/uakari_pre/route.tcl
	@mkdir -p $(CONTRAST)/logs
	FLOW_ECO_START=$(BUILD)/uakari_pre/final.odb FLOW_ECO_CONE=$(CONTRAST)/cone.tcl $(CONTRAST_RUN) eco/contrast/patch.tcl \
		> $(CONTRAST)/logs/patch.log 2>&1 || { tail -n 30 $(CONTRAST)/logs/patch.log; exit 1; }

$(CONTRAST)/eco.odb $(CONTRAST)/eco.def $(CONTRAST)/eco.v &: $(CONTRAST)/patch.odb eco/contrast/repair.tcl \
		$(LAYOUT_LIBRARY) flow/uakari_pre/setup.tcl flow/uakari_pre/clock.tcl flow/uakari_pre/route.tcl \
		flow/uakari_pre/eco.tcl flow/lib/top_clock.tcl flow/lib/scan.tcl
	$(CONTRAST_RUN) eco/contrast/repair.tcl > $(CONTRAST)/logs/eco.log 2>&1 || { tail -n 30 $(CONTRAST)/logs/eco.log; exit 1; }

# Fill, final views, extraction and reports, as every level's final stage
$(CONTRAST)/final.odb $(CONTRAST)/final.def $(CONTRAST)/final.v $(CONTRAST)/final.spef &: $(CONTRAST)/eco.odb \
		flow/lib/stage_finish.tcl $(LAYOUT_LIBRARY) flow/uakari_pre/setup.tcl flow/uakari_pre/clock.tcl
	FLOW_ROUTED=eco $(CONTRAST_RUN) flow/lib/stage_finish.tcl > $(CONTRAST)/logs/final.log 2>&1 \
		|| { tail -n 30 $(CONTRAST)/logs/final.log; exit 1; }

$(CONTRAST)/final.gds: $(CONTRAST)/final.def flow/lib/merge_gds.py $(layout_gds_blocks_uakari_pre)
	$(PYTHON) flow/lib/merge_gds.py --def $(CONTRAST)/final.def --top uakari_pre --tech $(ASAP7)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(abspath $(ASAP7_LEFS) $(layout_lefs_uakari_pre))) \
		$(addprefix --gds ,$(ASAP7_GDS) $(layout_gds_blocks_uakari_pre)) --allow-empty 'fake.*' --out $@ \
		> $(CONTRAST)/logs/gds.log 2>&1 || { tail -n 20 $(CONTRAST)/logs/gds.log; exit 1; }

patch-uakari_pre_contrast: $(CONTRAST)/patch.odb
	@grep -v '^  swept\|^clock' $(CONTRAST)/reports/patch.txt

route-uakari_pre_contrast: $(CONTRAST)/final.gds
	@cat $(CONTRAST)/reports/final.figures
