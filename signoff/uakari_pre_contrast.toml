include = ["signoff/uakari_pre.limits.toml", "signoff/uakari_pre.common.toml"]
design = "$contrast/uakari_pre.json"

# The patched copy of the sources, which make builds (make contrast-src)
[vars]
contrast = "build/uakari_pre_contrast"

# Layout of the ECO
[files]
synth = "$contrast/synth.v"
def = "$contrast/final.def"
gds = "$contrast/final.gds"

# Release 1.1's routed top is the start. Its ports, pins, outline, clock tree and the places of its cells stay.
# The new flops join the tree as sinks, the repair's two resized cells are legalized where they grow, the swept
# cells drove only the old data inputs of the three changed registers, and two pads of pair 7's store clock chain
# change flavour in their places to bring its pins back into the plan's window.
[frozen]
start = "build/uakari_pre/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # New flops of the contrast datapath, the sequencer's pulse and the new register bits
    "u_input.tile_restart*", "u_input.pairs_*", "u_input.extremes_*", "u_input.beat_largest*", "u_input.beat_smallest*",
    "u_input.tile_largest*", "u_input.tile_smallest*", "u_input.largest_clamped*", "u_input.smallest_clamped*",
    "u_input.contrast_limit*", "u_input.high_contrast*", "u_sequencer.contrast*", "u_control.u_reg_file.ctrl[4]*",
    "u_control.u_reg_file.status[6]*", "u_control.u_reg_file.events_q[6]*",
    # Swept gates and buffers of the old data inputs of irq_core and read data bits 4 and 6
    "_21096_", "_21098_", "_21099_", "_21100_", "_21101_", "_21102_", "_21108_", "_21109_", "_21112_", "_21113_",
    "_21114_", "_30332_", "_30333_", "_30334_", "load_slew181628", "load_slew181662", "load_slew181712",
    "rebuffer174283", "rebuffer174368", "rebuffer174405",
    # Resized by the repair, and moved by the legalization of their larger footprint
    "hold186250", "u_control.u_reset_distribution.u_core_reset_sync.u_test_select",
    # Store clock pads of pair 7, swapped to a faster flavour of the same footprint (reports/store_trim.txt)
    "clk_pad_store_pair_7_0", "clk_pad_store_pair_7_1",
]
reason = "the ECO's new flops and swept gates, and the cells its repair resized or trimmed (runs/contrast_eco.rst)"

# Targets of the ECO, from the 936 cells of the synthesized patch (745 gates in the cones and 191 registers); the
# derivation is in runs/contrast_eco.rst
[[goal]]
figure = "cells_added"
max = 1872

[[goal]]
figure = "cells_removed"
max = 60

# No start cell moves but the two that the repair resized and legalized where they grew (hold186250 and the core
# reset synchronizer's test select, named under [frozen] except): any other start cell that moves makes a third.
[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 3744
