# Engine top rules beside the common layout rules of flow/layout.mk
# The top's clock stage builds the structure of flow/uakari_pre/clock_tree.tcl in place of the common tree, and its
# ECO trims that structure's pads; routing and the final stage are the common ones. The rules are made for each
# build folder that the top's scripts lay out: release 1.3's top here, and the patched tops of later releases.

TOP_BUILD := $(BUILD)/uakari_pre
TOP_CLOCK_FILES := flow/lib/top_cts.tcl flow/lib/top_clock.tcl flow/lib/scan.tcl flow/uakari_pre/clock_tree.tcl \
	flow/uakari_pre/scan_order.tcl \
	flow/uakari_pre/clock.tcl flow/uakari_pre/place.tcl flow/uakari_pre/setup.tcl $(LAYOUT_LIBRARY)

.PHONY: clock-report-uakari_pre picture-routed-uakari_pre

define top_layout
$(1)/cts.odb $(1)/cts.def $(1)/cts.v &: $(call content,$(1)/place_detail.odb \
		$(TOP_CLOCK_FILES) constraints/uakari_pre.func.sdc)
	@mkdir -p $(1)/logs
	FLOW_LEVEL=uakari_pre FLOW_BUILD=$(1) $(LAYOUT_RUN) flow/lib/top_cts.tcl > $(1)/logs/cts.log 2>&1 \
		|| { tail -n 30 $(1)/logs/cts.log; exit 1; }

$(1)/eco.odb: $(call content,flow/lib/top_clock.tcl flow/lib/scan.tcl)

# The scan chain record is written by the top's own stages with the final database.
$(1)/reports/scan.chains: $(1)/final.odb ;

# The partitions' abstracts are named by absolute paths, since the DEF reader takes relative ones from the DEF's
# folder, and a partition placed mirrored needs its abstract's size.
$(1)/final.gds: $(call content,$(1)/final.def flow/lib/merge_gds.py $(layout_gds_blocks_uakari_pre))
	$(PYTHON) flow/lib/merge_gds.py --def $(1)/final.def --top uakari_pre --tech $(ASAP7)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(abspath $(ASAP7_LEFS) $(layout_lefs_uakari_pre))) \
		$(addprefix --gds ,$(ASAP7_GDS) $(layout_gds_blocks_uakari_pre)) --allow-empty 'fake.*' --out $$@ \
		> $(1)/logs/gds.log 2>&1 || { tail -n 20 $(1)/logs/gds.log; exit 1; }

# Clock figures of each segment of the structure against its window, on the final database's extracted wires
$(1)/reports/final_segments.clock: $(call content,$(1)/final.odb $(1)/final.spef \
		flow/lib/top_report.tcl flow/lib/top_clock.tcl)
	FLOW_LEVEL=uakari_pre FLOW_BUILD=$(1) $(LAYOUT_RUN) flow/lib/top_report.tcl \
		> $(1)/logs/report.log 2>&1 || { tail -n 30 $(1)/logs/report.log; exit 1; }
endef

$(eval $(call top_layout,$(TOP_BUILD)))

clock-report-uakari_pre: $(TOP_BUILD)/reports/final_segments.clock
	@cat $<

# Picture of the routed top for the documents
doc/images/uakari_pre_routed.png: $(TOP_BUILD)/final.def flow/lib/picture.tcl flow/lib/shrink_picture.py
	@mkdir -p $(@D)
	FLOW_LEVEL=uakari_pre FLOW_BUILD=$(TOP_BUILD) FLOW_STAGE=final FLOW_PICTURE=$(TOP_BUILD)/final.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/lib/picture.tcl \
		> $(TOP_BUILD)/logs/picture_final.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/picture_final.log; exit 1; }
	$(PYTHON) flow/lib/shrink_picture.py $(TOP_BUILD)/final.png $@ --width 800

picture-routed-uakari_pre: doc/images/uakari_pre_routed.png
