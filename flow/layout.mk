# Layout of each level, from the floorplan to the routed GDS and the partitions' views
# Every stage writes build/LEVEL/STAGE.odb, .def and .v, and make starts again from the first stage whose inputs
# changed: each rule waits on the content stamps of its inputs (the Makefile's "content"), so a stage is redone when
# an input's content changes, not its date. The top waits for the partitions' abstracts and timing views.

include tools/layout.mk

OPENROAD ?= openroad
ASAP7 = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ASAP7_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Macro abstracts of each level, and the partitions' layouts that the top's GDS takes in
layout_lefs_fft_lane = $(ASAP7)/lef/fakeregfile_64x64.lef
layout_lefs_paganin_filter = $(ASAP7)/lef/fakeram_256x64.lef
layout_lefs_uakari_pre = $(ASAP7)/lef/fakeram_256x128.lef $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/$(block).lef)
layout_gds_blocks_uakari_pre = $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.gds)
LAYOUT_STAGES := floorplan pdn place_global scan place_detail cts

# Rules that a level's own flow/LEVEL/layout.mk gives in place of the common ones
layout_own_rules_uakari_pre := cts gds
LAYOUT_LIBRARY := flow/lib/common.tcl flow/lib/extract.tcl $(LAYOUT_SETTINGS)

.PHONY: layout $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix views-,$(PARTITIONS))
.PHONY: $(addprefix check-floorplan-,$(LEVELS)) $(addprefix picture-,$(LEVELS))
.PHONY: $(addprefix cts-,$(LEVELS)) $(addprefix global-route-,$(LEVELS)) $(addprefix route-,$(LEVELS))

# Scripts of each build folder: a patched copy of a level is laid out in a folder of its own by the level's scripts,
# which LAYOUT_FLOW_FOLDER names
flow_of = $(or $(LAYOUT_FLOW_$(1)),$(1))

# Inputs of each stage besides the stage before it
layout_inputs_floorplan = $(BUILD)/$(1)/synth.v flow/lib/scan.tcl flow/$(call flow_of,$(1))/floorplan.tcl \
	$(layout_blocks_$(call flow_of,$(1)))
layout_inputs_pdn = $(BUILD)/$(1)/floorplan.odb flow/$(call flow_of,$(1))/pdn.tcl
layout_inputs_place_global = $(BUILD)/$(1)/pdn.odb flow/$(call flow_of,$(1))/place.tcl \
	constraints/$(call flow_of,$(1)).func.sdc
layout_inputs_scan = $(BUILD)/$(1)/place_global.odb flow/lib/scan.tcl
layout_inputs_place_detail = $(BUILD)/$(1)/scan.odb flow/$(call flow_of,$(1))/place.tcl \
	$(wildcard flow/$(call flow_of,$(1))/spares.tcl)
layout_inputs_cts = $(BUILD)/$(1)/place_detail.odb flow/$(call flow_of,$(1))/clock.tcl \
	constraints/$(call flow_of,$(1)).func.sdc
layout_blocks_uakari_pre = $(foreach block,$(PARTITIONS),$(addprefix $(BUILD)/$(block)/$(block),.lef _slow.lib _fast.lib))

define layout_stage
$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).v &: $(call content,$(call layout_inputs_$(2),$(1)) \
		flow/lib/stage_$(2).tcl $(LAYOUT_LIBRARY) flow/$(call flow_of,$(1))/setup.tcl)
	@mkdir -p $(BUILD)/$(1)/logs
	FLOW_LEVEL=$(call flow_of,$(1)) FLOW_BUILD=$(BUILD)/$(1) $(LAYOUT_RUN) flow/lib/stage_$(2).tcl \
		> $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach stage,$(filter-out $(layout_own_rules_$(level)),$(LAYOUT_STAGES)),\
	$(eval $(call layout_stage,$(level),$(stage)))))

# Partition views: the LEF abstract and one timing view per corner (slow, fast, typical), each from a session of its
# own on the final database and its extracted parasitics
define layout_views
$(BUILD)/$(1)/$(1).lef: $(call content,$(BUILD)/$(1)/final.odb flow/lib/stage_views.tcl)
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_VIEW=lef $(LAYOUT_RUN) flow/lib/stage_views.tcl \
		> $(BUILD)/$(1)/logs/view_lef.log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/view_lef.log; exit 1; }
views-$(1): $(addprefix $(BUILD)/$(1)/$(1),.lef _slow.lib _fast.lib _typical.lib)
endef
# One explicit rule a corner: make chains no pattern rule through the stamps twice, so a view made by a pattern rule
# behind a stamp would find no rule from an empty build folder.
define layout_view_corner
$(BUILD)/$(1)/$(1)_$(2).lib: $(call content,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
		flow/lib/stage_views.tcl constraints/$(1).func.sdc)
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_VIEW=$(2) $(LAYOUT_RUN) flow/lib/stage_views.tcl \
		> $(BUILD)/$(1)/logs/view_$(2).log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/view_$(2).log; exit 1; }
endef
$(foreach block,$(PARTITIONS),$(eval $(call layout_views,$(block))))
$(foreach block,$(PARTITIONS),$(foreach corner,slow fast typical,$(eval $(call layout_view_corner,$(block),$(corner)))))

# Routing and the final database
# Global routing stops on overflow, before detailed routing. A level with flow/LEVEL/eco.tcl runs that ECO on the
# routed database, and the final stage takes the ECO's database in place of the routed one.
layout_routed = $(if $(wildcard flow/$(call flow_of,$(1))/eco.tcl),eco,route)
layout_stage_files = $(LAYOUT_LIBRARY) flow/$(call flow_of,$(1))/setup.tcl flow/$(call flow_of,$(1))/clock.tcl

define layout_routing
$(BUILD)/$(1)/global_route.odb $(BUILD)/$(1)/global_route.def $(BUILD)/$(1)/global_route.v &: $(call content,\
		$(BUILD)/$(1)/cts.odb flow/lib/stage_route.tcl flow/$(call flow_of,$(1))/route.tcl \
		$(call layout_stage_files,$(1)))
	FLOW_LEVEL=$(call flow_of,$(1)) FLOW_BUILD=$(BUILD)/$(1) FLOW_ROUTE=global $(LAYOUT_RUN) flow/lib/stage_route.tcl \
		> $(BUILD)/$(1)/logs/global_route.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/global_route.log; exit 1; }
$(BUILD)/$(1)/route.odb $(BUILD)/$(1)/route.def $(BUILD)/$(1)/route.v &: $(call content,\
		$(BUILD)/$(1)/global_route.odb flow/lib/stage_route.tcl flow/$(call flow_of,$(1))/route.tcl \
		$(call layout_stage_files,$(1)))
	FLOW_LEVEL=$(call flow_of,$(1)) FLOW_BUILD=$(BUILD)/$(1) FLOW_ROUTE=detailed $(LAYOUT_RUN) flow/lib/stage_route.tcl \
		> $(BUILD)/$(1)/logs/route.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/route.log; exit 1; }
$(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.def $(BUILD)/$(1)/eco.v &: $(call content,\
		$(BUILD)/$(1)/route.odb flow/lib/stage_eco.tcl flow/$(call flow_of,$(1))/eco.tcl \
		flow/$(call flow_of,$(1))/route.tcl $(call layout_stage_files,$(1)))
	FLOW_LEVEL=$(call flow_of,$(1)) FLOW_BUILD=$(BUILD)/$(1) $(LAYOUT_RUN) flow/lib/stage_eco.tcl \
		> $(BUILD)/$(1)/logs/eco.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/eco.log; exit 1; }
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(call content,\
		$(BUILD)/$(1)/$(call layout_routed,$(1)).odb flow/lib/stage_finish.tcl $(call layout_stage_files,$(1)))
	FLOW_LEVEL=$(call flow_of,$(1)) FLOW_BUILD=$(BUILD)/$(1) FLOW_ROUTED=$(call layout_routed,$(1)) $(LAYOUT_RUN) \
		flow/lib/stage_finish.tcl > $(BUILD)/$(1)/logs/final.log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/final.log; exit 1; }
ifeq ($(filter gds,$(layout_own_rules_$(1))),)
$(BUILD)/$(1)/final.gds: $(call content,$(BUILD)/$(1)/final.def flow/lib/merge_gds.py $(layout_gds_blocks_$(1)))
	$(PYTHON) flow/lib/merge_gds.py --def $(BUILD)/$(1)/final.def --top $(1) --tech $(ASAP7)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(ASAP7_LEFS) $(layout_lefs_$(1))) $(addprefix --gds ,$(ASAP7_GDS) $(layout_gds_blocks_$(1))) \
		--allow-empty 'fake.*' --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
endif
endef
$(foreach level,$(LEVELS),$(eval $(call layout_routing,$(level))))

$(addprefix cts-,$(LEVELS)): cts-%: $(BUILD)/%/cts.odb
	@cat $(BUILD)/$*/reports/cts.figures $(BUILD)/$*/reports/cts.clock

$(addprefix global-route-,$(LEVELS)): global-route-%: $(BUILD)/%/global_route.odb
	@cat $(BUILD)/$*/reports/global_route.figures

$(addprefix route-,$(LEVELS)): route-%: $(BUILD)/%/final.gds
	@cat $(BUILD)/$*/reports/final.figures $(BUILD)/$*/reports/final.clock

$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/floorplan.odb

$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/place_detail.odb
	@cat $(BUILD)/$*/reports/place_detail.figures

layout: $(addprefix place-,$(LEVELS))

# Floorplan and scan rules on the placed design, and on the final layout in make signoff
.PHONY: $(addprefix check-floorplan-final-,$(LEVELS)) check-floorplan-selftest
.PHONY: $(addprefix check-floorplan-selftest-,$(LEVELS)) $(addprefix check-floorplan-selftest-final-,$(LEVELS))

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/place_detail.def
	$(PYTHON) scripts/check_floorplan.py $* --build $(BUILD)

$(addprefix check-floorplan-final-,$(LEVELS)): check-floorplan-final-%: $(BUILD)/%/final.def
	$(PYTHON) scripts/check_floorplan.py $* --build $(BUILD) --def $< --routed

# The same check on copies of a layout, each edited to break one rule. CI runs it on the placed partitions.
FLOORPLAN_BAD ?= $(BUILD)/checks/bad_floorplan

$(addprefix check-floorplan-selftest-,$(LEVELS)): check-floorplan-selftest-%: $(BUILD)/%/place_detail.def
	$(PYTHON) scripts/checks/floorplan_selftest.py $* --def $< --build $(BUILD) --out $(FLOORPLAN_BAD)/$* \
		--jobs $(THREADS)

$(addprefix check-floorplan-selftest-final-,$(LEVELS)): check-floorplan-selftest-final-%: $(BUILD)/%/final.def
	$(PYTHON) scripts/checks/floorplan_selftest.py $* --def $< --routed --build $(BUILD) \
		--out $(FLOORPLAN_BAD)/final_$* --jobs $(THREADS)

check-floorplan-selftest: $(addprefix check-floorplan-selftest-,$(PARTITIONS))

# Pictures for the documents, drawn by OpenROAD's viewer from the placed DEF and scaled down by KLayout
doc/images/%_placed.png: $(BUILD)/%/place_detail.def flow/lib/picture.tcl flow/lib/shrink_picture.py
	@mkdir -p $(@D)
	FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_PICTURE=$(BUILD)/$*/place_detail.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_splash \
		-threads $(THREADS) flow/lib/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; }
	$(PYTHON) flow/lib/shrink_picture.py $(BUILD)/$*/place_detail.png $@ --width 900

$(addprefix picture-,$(LEVELS)): picture-%: doc/images/%_placed.png
