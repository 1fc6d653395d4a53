Engine top clock structure
==========================

The top's clock is built by ``flow/uakari_pre/clock_tree.tcl`` in its own clock stage (``flow/lib/top_cts.tcl``)
and trimmed on extracted wires by the ECO stage (``flow/uakari_pre/eco.tcl``). The trunk runs from a root buffer
beside the clk pin, over the filter to a riser buffer in the band's centre, and through two levels along the band
to thirteen taps: one above each partition's clock pin and one for each bank pair. Each tap drives its
partition's clock pin, a gate branch that feeds the clock gates of its registers, a register branch for its
ungated registers and, for a pair, a store branch to the pair's two macro clock pins. The tree builder spreads
only the branch nets and the nets behind the gates; everything above them is placed by the script. Small RVT
buffers (pads) in the trunk, in each branch and at each gate's clock pin bring every group to its aim, measured
as the midpoint of the early and late arrival at SS.

Runs top-11 to top-20 in ``runs.csv`` decided the structure. Until top-15 the partitions stood in by their
placed views, whose clock pins load a tap with every register of the partition (190 fF); the tap figures of
those runs are not the design's.

One branch under each tap (top-11)
----------------------------------

The first structure hung every gate and every ungated register of a tap on one branch net. The tree builder
balances a net's own sinks but not the trees behind the gates, so the gated registers came one gate and one to
four tree levels after the others::

    registers of u_filter       2164    553.9    682.1    792.1  450 530   OUTSIDE
    registers of pair_0          280    400.7    595.8    650.4  495 530   OUTSIDE

Each tap now drives two branches, the kit's smallest gates (ICGx1) are sized to ICGx4, and pads at each gate's
clock pin bring the gated groups level before the two branches are padded to the tap's aim. The lane feed's data
gate, whose 128 registers serve four lanes, is copied once for each further lane so that every register hangs
below its own tap.

Gates in the band whose registers lie in the south strip (the input and output stages) still came 20 to 50 ps
after the aim, since their trees cross the partition row; such a gate is now fed by its tap directly.

Estimates and extraction (top-12, top-13)
-----------------------------------------

The pads are set on wires estimated from the placement. On the extracted wires of the routed top every arrival
came out earlier, by 6% on the registers and the store pins::

    estimate:  all top registers 5607  486.4  509.2  571.1
    extracted: all top registers 5607  461.4  481.8  529.0

The clock stage scales its aims by 0.94, and the ECO stage trims each chain on the extracted wires: it swaps a
pad to the next faster or slower threshold flavour, or adds or removes one, while that brings the chain's mean
arrival nearer its aim. Pads went from RVT to LVT with SLVT to trim, and back to RVT: LVT pads scale less from SS
to FF than the loaded tree cells, so heavily padded branches came late at FF, and hold buffers rose from 9.9% to
10.7% of the cell area in otherwise equal runs.

Store lead at FF
----------------

The pair-channel registers stand 42 to 45 ps after their macros at SS, within the plan's 35 to 50. At FF the lead
shrinks with the cell delays to about 20 ps, which is still enough for the macros' 50 ps hold with the registers'
clock to output: in the final run 101 hold buffers serve the 16 macros' inputs, against 1,154 in top-12, where
the pair registers stood far from their macros.

Result (top-20, routed partition views, extracted wires)
--------------------------------------------------------

From ``build/uakari_pre/reports/final_segments.clock`` (``make clock-report-uakari_pre``), nominal at SS:

.. list-table::
   :header-rows: 1

   * - Segment
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Window (ps)
   * - Partition clock pins
     - 5
     - 254.8
     - 258.8
     - 260.9
     - 250 to 280
   * - Taps
     - 13
     - 254.5
     - 263.0
     - 269.4
     - 250 to 280
   * - All top registers
     - 5,607
     - 485.7
     - 501.6
     - 520.6
     - 450 to 530
   * - Pair-tap registers, all pairs
     - 2,583
     - 497.8
     - 
     - 520.6
     - 495 to 530
   * - Store clock pins, all pairs
     - 16
     - 456.6
     - 
     - 468.7
     - 450 to 475

Every segment is inside its window. Each pair's macros lead its registers by 42.5 to 51.3 ps: pairs 0 and 7 are
1.3 ps over the plan's 50. The latest register arrives at 521 ps nominal, under the 595 ps cap, and the top's own
skew is 35 ps. Port registers stand within 18.2 ps of the mean at SS and 11.8 ps at FF (the sign-off bar is 30).
The largest clock-pin slew is 45 ps at SS.

What is open
------------

Two pairs lead by 1.3 ps more than the plan asks, since the store trim goes by whole pad steps. The figures are
the top's own: the partitions' trees are read through their timing views, and no flat timing across both levels
was run here.

Later aims
----------

From top-24 on, the ECO also takes a gated tree that stays late once its pads are gone to SLVT buffers, and from
top-26 on the aims allow for the flat check's reading, which loads each partition's clock port with its own tree:
registers 484 ps, pair-channel registers 499 ps and store clock pins 42 ps ahead of their pair's registers. On
top-27 the flat check met every window of the clock budget and every pair's store lead; ``top_signoff.rst`` gives
the runs.
