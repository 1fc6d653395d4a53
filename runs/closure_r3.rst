Closure on the number changes (lane-11, filter-11, top-29, top-30)
==================================================================

The number review's fixes changed the RTL after freeze: the lane takes ``round_even`` and clamps its input
conversion (R3-1, R3-2), and the top drives ``round_even`` in pass 1, sets DARK from the pass 2 shift and clamps
pixels above PIXEL_CEILING (R3-1, R3-3). The benches' record is ``runs/bench_r3.rst``. All three levels were laid
out again with the flow changes of this round: outlines fixed in each level's setup, extraction by OpenROAD's
extractor with sign-off's settings, the top's clock measured as the flat check measures it
(``runs/extraction.rst``), M6 keeping its reserve south of the store, and the ECO's hold margin at 5 ps.

Synthesis
---------

Counts from the synthesis log, the top with the partitions as black boxes:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Frozen RTL (26c27e0)
     - R3 RTL
   * - Lane
     - 21,000
     - 21,758 (3,792 registers)
     - 21,899 (3,799 registers)
   * - Filter
     - 22,000
     - 12,117
     - 12,117
   * - Top
     - 11,000
     - 16,559 (5,696 registers)
     - 16,999 (5,759 registers)

The lane's half-to-even correction is the halving adder's carry-in, so no second carry chain follows the sum. The
top spends 63 registers on the ceiling, the clamped-pixel count and DARK.

Partitions
----------

filter-11 is the filter's RTL of filter-10 on the new flow: the outline of 97.944 um is now a setting, and the ECO
and the views read OpenROAD's extraction. Its whole sign-off gave SIGNOFF PASS (28 passed, setup +17.3 ps, hold +10.3
ps), and a run with ``--release`` from a clone of 12b23d2, beside the locked limits, gave SIGNOFF PASS with 29 passed.
A rebuild from synthesis gave the same layout (the same slacks to the femtosecond in sign-off).

lane-11 carries the R3 RTL. Its utilization is 55.45% in the fixed outline of 61.848 um. Its whole sign-off passed
every check but the record of the earlier layout's figures, with setup +17.0 ps and hold +0.06 ps at FF::

    Startpoint: out_re_q[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: out_re[8] (output port clocked by clk)
                                        0.1935   data arrival time

The lane's own flow reports its output ports' hold at −12.7 ps at FF, and its ECO could not buy that back within
its 5 ps of setup margin. The port budgets count from the register nearest the clock's mean arrival, and the flow,
which loads SS and FF in one session, chooses one register for both corners, while sign-off chooses one for each
corner. So the flow reads port paths differently from sign-off; register-to-register paths agree
(``runs/extraction.rst``). The 0.06 ps is sign-off's figure and is met, but it leaves no margin.

Top trials
----------

The first top on the new RTL and flow (top-29a) stopped in the ECO: its incremental global routes ended one track
over on the die edge's partial gcell row, north of the store::

    violation type: Horizontal congestion
        srcs: net:net164621 net:net164665 net:net164767
        comment: capacity:3 usage:3 congestion:1
        bbox = (279.3000, 229.7100) - (279.8700, 230.6040) on Layer -

The nets were repair buffers' nets between pair channels that setup repair had resized. The rows north of the
store carry its east-west wires on M2, M4 and M6, because the read registers and the read multiplexer end up in the
north end of the pair channels (pair 0's ``read_data[16]`` at y = 225.7 um, 75 um north of its macro's ``rd_out``
pin), and only M6 runs east-west over the macros. top-28 had the same placement. Three changes that did not help:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-29b
     - new ECO cells kept out of the store's top 10 um
     - the same edge one track over
   * - top-29c
     - a fifth of M2, M4 and M6 kept back over the store's top 3 um
     - the global routes one track over at (191.5, 229.7) um
   * - top-29d
     - the twentieth reserve kept back only inside the core (as region adjustments)
     - 13 edges over in the gcell row under the core's edge; a region adjustment cuts a whole track where a layer
       adjustment of the same share does not
   * - top-29e
     - the cells north of the store, their nets and the cells on those nets held during the ECO's repair
     - routes clean, but 8 scan hops into that strip missed hold at FF (−12.1 ps)
   * - top-29
     - only the cells within 5 um of the store's north edge held; their nets may still be buffered
     - routes with no edge over, setup +14.4 ps, hold +5.0 ps, hold buffers 7.3%

The flat check on top-29 missed one window: pair 0's store clock pins at 476.0 to 476.2 ps (window 450 to 475).
Pair 0's gate branch, the farthest from the riser, had no pad left to take out and came at 535 ps with the tap
aim at 274 ps. top-30 takes the tap aim to 268 ps.

top-30's ECO left one V5 cut spacing fault after the router's ten rounds, over pair 5's west macro on an east-west
repair net. Routing that net again alone left it in place; routing again the 96 nets whose pins span the fault
cleared it, and the ECO now does that for any fault that the router leaves. The reroute took hold from +4.4 to +1.4
ps and setup from +18.0 to +14.2 ps in the flow's figures.

top-30
------

Flat checks on the final layouts (lane-11, filter-11, top-30), whose flow extraction is sign-off's
(``make checks``, 13 passed, 0 failed)::

    CHECK clock_insertion PASS insertion max 522.4 ps (cap 595), skew 56.5 ps (limit 100), 7 of 7 budget windows met
    CHECK store_lead PASS leads 39.4 to 46.3 ps over 8 of 8 pairs (window 35 to 50 ps)
    CHECK flat_timing PASS setup WNS 19.6 ps, hold WNS 1.4 ps over 4 runs, 0 negative figures
    CHECK hold_buffer_area PASS uakari_pre hold 7.81% (415.7 um2, limit under 10%), all buffers 37.57%
    CHECK slvt_share PASS uakari_pre 3.22% (1193/37012 cells, limit 32%)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-28 (sign-off's extraction)
     - top-30
   * - Flat setup / hold
     - +15.5 / +5.0 ps
     - +19.6 / +1.4 ps
   * - Insertion, every sink
     - 463.1 to 526.5 ps
     - 465.9 to 522.4 ps
   * - Skew
     - 63.3 ps
     - 56.5 ps
   * - Store clock pins
     - 463.1 to 472.2 ps
     - 465.9 to 473.8 ps
   * - Store leads
     - 40.1 to 47.1 ps
     - 39.4 to 46.3 ps
   * - Partition clock ports
     - 268.0 to 274.2 ps
     - 253.3 to 258.8 ps
   * - Port registers after their partition's clock port
     - 224.1 to 230.7 ps
     - 215.8 to 229.1 ps
   * - Hold buffers
     - 8.5%
     - 7.8%
   * - Cells
     - 36,193
     - 37,012
   * - M6 reserve
     - none
     - a twentieth south of the store

The lane's port registers come 215.8 to 218.3 ps after its clock port, 0.8 ps inside the 215 ps edge of their
window; lane-10's came at 227.3 to 230.7 ps. The floorplan check passes at every level on the final DEFs (outline,
the top's 2:1 ratio, pins, mirrored pairs and lanes, channels of 10.008 um, layers and chains), with the scan
enable's largest fanout back at 24 after the ECO's split.

Sign-off of the final layouts
-----------------------------

The whole sign-off of top-30 (with lane-11 and filter-11 as its partitions) passed 26 checks and failed three::

    PASS  slack, clocks, electrical, crossings, equiv, rtl, structure, lvs, drc, ir, power, routing, macros, ...
    FAIL  gatesim      8 of 16 items passed
            fail final/test=random_start: fails from seed3: %Error: paganin_filter.sv:119: Assertion failed in
            uakari_pre_tb.dut.u_u_filter: 'assert' failed.
    FAIL  levels       0 of 2 items passed
    FAIL  record       15 of 18 items passed
    figures: ... power_mw=253.29 period_ns=0.909 setup_slack_ns=0.019628 hold_slack_ns=0.001368 ...

Every gate-level run of the final netlist from the third random start stopped 3 ns in, on the filter's simulation
assertion that the four lanes move in step. It waited for the filter's registered reset to have been low once,
and from a random start that register can be low for a cycle or two before the real reset reaches it through the
synchronizers, so the assertion began on lanes that no reset had reached. The synthesized netlist's runs and the
other starts passed. The assertion now waits for eight low cycles in a row (commit e698a7b; the shortest core reset
is sixteen), and the same run of the same netlist, compiled again with the change, finished without an error. The
counter feeds only the assertion, and the filter's synthesized netlist and layout came out the same byte for byte.

The levels check failed because the lane's report was a FAIL (its record only) and the filter's RTL had changed
since its run; the record check because the figures had moved from top-28's. The partitions' and the top's figures
were recorded again (``signoff run ... --record --only size,placement,routing,power,slack,exceptions``), and the
release runs repeat every check at every level (``runs/release.rst``).
