# Engine top clock and repair settings
# The clock structure itself is built by clock_tree.tcl in the top's clock stage; these settings serve the stages
# that follow it.

# Clock wires are estimated on M5, where the trunk and the taps' branches run.
set clock_wire_layer M5

# Aims, nominal arrivals at SS from the clk pin on extracted wires (ps)
# The windows are the plan's: taps and partition clock pins 250 to 280, top registers 450 to 530, store clock pins
# 450 to 475, pair-channel registers 495 to 530, with the macros 35 to 50 ahead of their registers.
# The flat insertion check, which loads each partition's clock port with its own tree, reads the top's registers
# 8 to 9 ps later and the store clock pins 5 ps later than this flow's measure on the same extraction (top-25), so
# the register aims stand 8 ps under the windows' middles. With 492 and 507 the flat check put pair 6's capture
# registers at 532.7 ps, over the 530 ps edge; with 484 and 499 every window was met (runs/top_signoff.rst).
set tap_aim 265
set register_aim 484
set pair_aim 499
# The lead is measured as in the ECO's trim, which reads it 3 to 4 ps shorter than the flat check: with 45 the flat
# check put pairs 1 and 7 at 53.8 and 50.1 ps, over the 50 ps of DR-12 (top-26); with 42 every pair lay within
# 42.4 to 48.6 ps (runs/top_signoff.rst).
set store_lead 42

# The clock stage sets its pads on wires estimated from the placement. Arrivals on the extracted wires of the
# routed top came out 6% earlier than those estimates (runs/top_clock.rst), so that stage scales its aims by this
# share, and the ECO stage trims what is left on the extracted wires.
set extraction_scale 0.94

# Repair
# Hold is closed on the extracted wires of the routed top, in the ECO stage. The clock stage and the global routes,
# whose estimates put the taps' branches apart by other amounts, mend only what misses by more than 15 ps.
set setup_margin 10
set hold_margin -15
set hold_setup_margin 10
set hold_options {}
