# Uakari-PRE partition fft_lane: limits from the specification
kind = "block"
kit = "asap7"
cells = 42000          # twice the partition's estimate of 21,000

[limits]
ir_drop_pct = 0.5      # the partition's share of the 3% per rail; the top takes 2.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0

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
figure = "die_area_um2"        # outline fixed at RTL freeze: 61.848 x 112.320 um, from 55% utilization
min = 6940
max = 6947
