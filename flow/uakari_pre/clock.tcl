# Engine top clock and repair settings
# The clock structure itself is built by clock_tree.tcl in the top's clock stage; these settings serve the stages
# that follow it.

# Clock wires are estimated on M5, where the trunk and the taps' branches run.
set clock_wire_layer M5

# Aims, nominal arrivals at SS from the clk pin on extracted wires (ps)
# The windows are the plan's: taps and partition clock pins 250 to 280, top registers 450 to 530, store clock pins
# 450 to 475, pair-channel registers 495 to 530, with the macros 35 to 50 ahead of their registers.
# The flat insertion check reads the top's registers 8 to 9 ps later than this flow's measure, and on sign-off's
# extraction up to 8 ps later again (top-27: 533.2 ps against 525.3), so the register aim stands 12 ps under the
# window's middle. The pair aim comes 2 ps down with the shorter lead below, so that the store clock pins (464.5 to
# 471.7 ps on sign-off's extraction in top-27) keep clear of their window's 475 ps edge.
set tap_aim 265
set register_aim 478
set pair_aim 497
# The lead is measured as in the ECO's trim, which reads it up to 9 ps shorter than the flat check on sign-off's
# extraction: with 42 that check put pairs 0 and 5 at 50.3 and 50.8 ps, over the 50 ps of DR-12 (top-27).
set store_lead 39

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
