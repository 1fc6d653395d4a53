include = ["signoff/uakari_pre.limits.toml", "signoff/uakari_pre.common.toml"]
design = "$clamped/uakari_pre.json"

# The patched copy of the sources, which make builds (make clamped-src)
[vars]
clamped = "build/uakari_pre_clamped"

# Layout of the ECO
[files]
synth = "$clamped/synth.v"
def = "$clamped/final.def"
gds = "$clamped/final.gds"

# Release 1.3's routed top (top-44) is the start. Its ports, pins, outline, placements, base layers and clock tree
# stay: the change takes spare cells where they stand and wires them on metal and vias alone.
[frozen]
start = "build/uakari_pre/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# The two spare flops that hold CLAMPED and IRQ_CLAMPED_EN take their clock from the nearest leaf of the register
# file (reports/spare_eco.txt); before the change their clock pins were on their group's tie net.
except = ["spare_band_4_flop_0", "spare_band_4_flop_1"]
reason = "the spare flops taken into use join a clock leaf of the register file, as a metal-only change must"

# Goals of the metal-only change, written before its first trial (derived in runs/eco_clamped.rst). No cell is
# added, removed, resized or moved. The change's own nets are 14 new ones, at most 17 of the start that its
# functions and moved pins name, 2 clock leaves, 2 scan links, 2 scan enable nets and at most 5 spare tie nets,
# 42 in all, with 8 more for a role whose nearest net differs from one cell to the next.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
