# Uakari-PRE partition paganin_filter: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000          # twice the partition's estimate of 22,000

[limits]
ir_drop_pct = 0.5      # the partition's share of the 3% per rail; the top takes 2.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 97.944 x 112.320 um, from 52% utilization
min = 10995
max = 11002
