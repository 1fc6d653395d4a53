# Synthesis (gatesyn) and equivalence (eqcheck) rules, included by the top Makefile

GATESYN ?= gatesyn

# Synthesis
# A level's netlist, the constraints it was built with, its log and its cell counts land in build/LEVEL.
# The top's netlist for layout is synthesized against the partitions' slow timing views, which it waits for, so that
# it comes out the same from a clean checkout as in a build where the views already stand. The early netlist that CI
# checks (build/early/uakari_pre) takes the partitions as black boxes alone and waits for no layout.
# Each rule waits on the content stamps of its inputs (the Makefile's "content"), not on their dates.
VIEWS_uakari_pre = $(foreach block,$(BOXES_uakari_pre),$(BUILD)/$(block)/$(block)_slow.lib)
$(BUILD)/uakari_pre/synth.v: $(call content,$(VIEWS_uakari_pre))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

# A patched copy of a level gives its top and constraints as SYNTH_TOP_NAME and SYNTH_SDC_NAME.
synth_top = $(or $(SYNTH_TOP_$(1)),$(1))
synth_sdc = $(or $(SYNTH_SDC_$(1)),constraints/$(1).func.sdc)

$(BUILD)/%/synth.v: $$(call content,tools/synth.tcl $$(call synth_sdc,$$*) $$(RTL_$$*) $$(BOX_RTL_$$*))
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(call synth_top,$*) $(@D) $(call synth_sdc,$*) \
		$(addprefix -box ,$(BOXES_$*)) $(addprefix -view ,$(VIEWS_$*)) \
		$(RTL_$*) $(BOX_RTL_$*) > $(@D)/synth.log 2>&1 \
		|| { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/counts.txt
	cp $(call synth_sdc,$*) $(@D)/synth.sdc

$(BUILD)/early/uakari_pre/synth.v: $(call content,tools/synth.tcl constraints/uakari_pre.func.sdc $(RTL_uakari_pre) \
		$(BOX_RTL_uakari_pre))
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl uakari_pre $(@D) constraints/uakari_pre.func.sdc \
		$(addprefix -box ,$(BOXES_uakari_pre)) $(RTL_uakari_pre) $(BOX_RTL_uakari_pre) > $(@D)/synth.log 2>&1 \
		|| { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# Equivalence
# The netlist of the last layout step that CI runs, else the synthesized one, against the RTL. Black boxes of the
# top are compared at their pins.
EQCHECK_NETLIST_fft_lane ?= $(PLACED_fft_lane).v
eqcheck_netlist = $(or $(EQCHECK_NETLIST_$(1)),$(BUILD)/$(1)/synth.v)

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/synth.v $$(call eqcheck_netlist,$$*) tools/eqcheck.sh
	tools/eqcheck.sh $* $(call eqcheck_netlist,$*) $(BUILD)/$*/stages $(BUILD)/$*/eqcheck \
		$(addprefix --box ,$(BOXES_$*)) $(RTL_$*) $(BOX_RTL_$*)

# Release 1.5's top against its patched RTL, with the hints of the patched copy's synthesis
.PHONY: equiv-uakari_pre_1_5
equiv-uakari_pre_1_5: $(BUILD)/uakari_pre_1_5/synth.v $(BUILD)/uakari_pre_1_5/final.v tools/eqcheck.sh
	tools/eqcheck.sh uakari_pre $(BUILD)/uakari_pre_1_5/final.v $(BUILD)/uakari_pre_1_5/stages \
		$(BUILD)/uakari_pre_1_5/eqcheck $(addprefix --box ,$(BOXES_uakari_pre)) $(RTL_uakari_pre_1_5) \
		$(BOX_RTL_uakari_pre_1_5)
