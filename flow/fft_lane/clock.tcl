# Lane clock tree and repair settings

# Tree
# The tree is built of LVT BUFx12f, and the clock gates that repair resizes are kept off SLVT, so that gated and
# free branches scale alike from corner to corner. That gives about 180 ps from the clock port to the registers at
# SS, and buffers at the root bring the mean to the middle of the 215 to 235 ps that the clock budget gives the port
# registers. The target is set on the placement's estimate, which read 15 ps slower than the routed extraction.
set clock_wire_layer M5
set clock_buffers BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20
set clock_tree_options {}
set clock_latency_target 240
set clock_root_delay_cell BUFx12f_ASAP7_75t_L
set clock_root_step 16
set clock_root_limit 8
set macro_clock_delay {}

# Repair
set setup_margin 10
set hold_margin 5
set hold_setup_margin 20
set hold_options {}
