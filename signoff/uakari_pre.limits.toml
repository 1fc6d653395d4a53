# Uakari-PRE engine top: limits from the specification
kind = "block"
kit = "asap7"
cells = 22000          # twice the top's own estimate of 11,000

[limits]
ir_drop_pct = 2.5      # the top's share of the 3% per rail; a partition takes 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_tile_cycles"   # from the workload run's line 'FIGURE tile_cycles N'
max = 18000

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 461.208 x 230.604 um, 2:1
min = 106300
max = 106357
