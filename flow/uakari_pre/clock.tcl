# Engine top clock and repair settings
# The clock structure itself is built by clock_tree.tcl in the top's clock stage; these settings serve the stages
# that follow it.

# Clock wires are estimated on M5, where the trunk and the taps' branches run.
set clock_wire_layer M5

# Aims, nominal arrivals at SS from the clk pin on extracted wires (ps)
# The windows are the plan's: taps and partition clock pins 250 to 280, top registers 450 to 530, store clock pins
# 450 to 475, pair-channel registers 495 to 530, with the macros 35 to 50 ahead of their registers. The flow now
# measures as the flat insertion check does and on sign-off's extraction, so each aim is its window's figure. The
# tap aim is the mean of every tap's output, which the partitions' clock pins follow by up to 6 ps. At 274 ps pair
# 0's gate branch, the farthest from the riser, had no pad left to take out and came at 535 ps, which put that
# pair's registers at 519 ps on average and its store clock pins at 476 ps, over their window (top-29), so it stands
# 3 ps over the window's middle. The top registers spread from about 15 ps before their aim to 40 ps after it, so
# their aim stands 5 ps under the window's middle; the pair-channel registers' first leaves come 12 ps before their
# aim, so theirs stands at the window's middle.
set tap_aim 268
set register_aim 485
set pair_aim 512
set store_lead 42

# The clock stage sets its pads on wires estimated from the placement. Arrivals on the extracted wires of the
# routed top came out 6% earlier than those estimates on the router's own extraction (runs/top_clock.rst), and the
# trunk 9% earlier on OpenROAD's (runs/extraction.rst), so that stage scales its aims by this share, and the ECO
# stage trims what is left on the extracted wires.
set extraction_scale 0.91

# Repair
# Hold is closed on the extracted wires of the routed top, in the ECO stage. The clock stage and the global routes,
# whose estimates put the taps' branches apart by other amounts, mend only what misses by more than 15 ps.
set setup_margin 10
set hold_margin -15
set hold_setup_margin 10
set hold_options {}
