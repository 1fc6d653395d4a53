# Layout of each level through placement
# Every stage writes build/LEVEL/STAGE.odb, .def and .v, and make starts again from the first stage whose inputs
# changed. The top waits for the partitions' abstracts and timing views.

include tools/layout.mk

OPENROAD ?= openroad
LAYOUT_STAGES := floorplan pdn place_global scan place_detail
LAYOUT_LIBRARY := flow/lib/common.tcl

.PHONY: layout $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix views-,$(PARTITIONS))
.PHONY: $(addprefix check-floorplan-,$(LEVELS)) $(addprefix picture-,$(LEVELS))

# Inputs of each stage besides the stage before it
layout_inputs_floorplan = $(BUILD)/$(1)/synth.v flow/lib/scan.tcl flow/$(1)/floorplan.tcl $(layout_blocks_$(1))
layout_inputs_pdn = $(BUILD)/$(1)/floorplan.odb flow/$(1)/pdn.tcl
layout_inputs_place_global = $(BUILD)/$(1)/pdn.odb flow/$(1)/place.tcl constraints/$(1).func.sdc
layout_inputs_scan = $(BUILD)/$(1)/place_global.odb flow/lib/scan.tcl
layout_inputs_place_detail = $(BUILD)/$(1)/scan.odb flow/$(1)/place.tcl
layout_blocks_uakari_pre = $(foreach block,$(PARTITIONS),$(addprefix $(BUILD)/$(block)/$(block),.lef _slow.lib _fast.lib))

define layout_stage
$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).v &: $(call layout_inputs_$(2),$(1)) \
		flow/lib/stage_$(2).tcl $(LAYOUT_LIBRARY) flow/$(1)/setup.tcl
	@mkdir -p $(BUILD)/$(1)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) $(LAYOUT_RUN) flow/lib/stage_$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# Partition views: the LEF abstract and one timing view per corner (slow, fast, typical), each from a session of its
# own
define layout_views
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/place_detail.odb flow/lib/stage_abstract.tcl
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_VIEW=lef $(LAYOUT_RUN) flow/lib/stage_abstract.tcl \
		> $(BUILD)/$(1)/logs/view_lef.log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/view_lef.log; exit 1; }
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/place_detail.odb flow/lib/stage_abstract.tcl constraints/$(1).func.sdc
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_VIEW=$$* $(LAYOUT_RUN) flow/lib/stage_abstract.tcl \
		> $(BUILD)/$(1)/logs/view_$$*.log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/view_$$*.log; exit 1; }
views-$(1): $(addprefix $(BUILD)/$(1)/$(1),.lef _slow.lib _fast.lib _typical.lib)
endef
$(foreach block,$(PARTITIONS),$(eval $(call layout_views,$(block))))

$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(BUILD)/%/floorplan.odb

$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/place_detail.odb
	@cat $(BUILD)/$*/reports/place_detail.figures

layout: $(addprefix place-,$(LEVELS))

# Floorplan and scan rules on the placed design
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/place_detail.def
	$(PYTHON) scripts/check_floorplan.py $* --build $(BUILD)

# Pictures for the documents, drawn by OpenROAD's viewer from the placed DEF and scaled down by KLayout
doc/images/%_placed.png: $(BUILD)/%/place_detail.def flow/lib/picture.tcl flow/lib/shrink_picture.py
	@mkdir -p $(@D)
	FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_PICTURE=$(BUILD)/$*/place_detail.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_splash \
		-threads $(THREADS) flow/lib/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; }
	$(PYTHON) flow/lib/shrink_picture.py $(BUILD)/$*/place_detail.png $@ --width 900

$(addprefix picture-,$(LEVELS)): picture-%: doc/images/%_placed.png
