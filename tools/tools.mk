# Synthesis (gatesyn) and equivalence (eqcheck) rules, included by the top Makefile

GATESYN ?= gatesyn

# Synthesis
# A level's netlist, the constraints it was built with, its log and its cell counts land in build/LEVEL.
# Timing views of hardened partitions, where the layout has written them, stand in for the black boxes; they are
# taken as they are, so that a synthesis of the top never waits for a partition layout.
VIEWS_uakari_pre = $(wildcard $(foreach block,$(BOXES_uakari_pre),$(BUILD)/$(block)/$(block)_slow.lib))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

$(BUILD)/%/synth.v: tools/synth.tcl constraints/%.func.sdc $$(RTL_$$*) $$(BOX_RTL_$$*)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D) constraints/$*.func.sdc \
		$(addprefix -box ,$(BOXES_$*)) $(addprefix -view ,$(VIEWS_$*)) \
		$(RTL_$*) $(BOX_RTL_$*) > $(@D)/synth.log 2>&1 \
		|| { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/counts.txt
	cp constraints/$*.func.sdc $(@D)/synth.sdc

# Equivalence
# The netlist of the last layout step that CI runs, else the synthesized one, against the RTL. Black boxes of the
# top are compared at their pins.
EQCHECK_NETLIST_fft_lane ?= $(PLACED_fft_lane).v
eqcheck_netlist = $(or $(EQCHECK_NETLIST_$(1)),$(BUILD)/$(1)/synth.v)

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/synth.v $$(call eqcheck_netlist,$$*) tools/eqcheck.sh
	tools/eqcheck.sh $* $(call eqcheck_netlist,$*) $(BUILD)/$*/stages $(BUILD)/$*/eqcheck \
		$(addprefix --box ,$(BOXES_$*)) $(RTL_$*) $(BOX_RTL_$*)
