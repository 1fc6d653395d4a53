# Filter clock tree and repair settings

# Tree
# The tree is built of LVT BUFx12f, and the clock gates that repair resizes are kept off SLVT, so that gated and
# free branches scale alike from corner to corner. That gives about 180 ps from the clock port to the registers at
# SS, and buffers at the root bring the mean to the middle of the 215 to 235 ps that the clock budget gives the port
# registers. The target is set on the placement's estimate, which read 8 ps slower than the routed extraction.
# At the top the tap's BUFx12f drives the clock port with a sharper edge than the BUFx2 of the filter's own
# constraints, and flat timing put the port registers 5 ps earlier than the filter's own timing did, at 214.4 to
# 219.3 ps (top-24), so the target is 5 ps above the middle. Each root buffer adds about 16 ps: with BUFx12f the
# estimate reaches 227.7 or 243.3 ps, with BUFx6f 224.0 or 239.2, with BUFx4f 232.1 (five buffers), which comes
# nearest the target.
set clock_wire_layer M5
set clock_buffers BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20
set clock_tree_options {}
set clock_latency_target 238
set clock_root_delay_cell BUFx4f_ASAP7_75t_L
set clock_root_step 16
set clock_root_limit 8

# Coefficient RAMs
# The advance pin reaches the RAM enables through a gate after the port, and that path pays the tree's OCV on
# the port side in full. A BUFx12f ahead of each RAM clock pin clocks the RAMs 17 to 20 ps after the registers at SS,
# which that path needs; the RAMs' inputs from registers then take hold buffers.
set macro_clock_delay {BUFx12f_ASAP7_75t_L}

# Repair
set setup_margin 10
set hold_margin 5
set hold_setup_margin 20
set hold_options {}
