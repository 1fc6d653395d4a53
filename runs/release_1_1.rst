Release 1.1
===========

Release 1.1 is commit a967925. It was checked out fresh into a folder beside the locked limits, with an empty HOME
and an empty build folder, and built and signed off there with one command::

    make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release

The command built all three levels from synthesis to GDS with the partitions' views, ran the whole sign-off of
every level with the release bars (partitions first), and then the project's own checks on the final layouts. It
took 69 minutes, the first 24 of them beside a CI run from another clean clone, and ended::

    14 passed, 0 failed

Sign-off
--------

::

    SIGNOFF PASS fft_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS paganin_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uakari_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Setup (SS)
     - Hold (worst corner)
     - IR drop
     - Power
     - DRC
   * - ``fft_lane``
     - lane-12
     - +18.9 ps
     - +6.2 ps
     - 0.47% (limit 0.5%)
     - 19.8 mW
     - 0
   * - ``paganin_filter``
     - filter-11
     - +17.3 ps
     - +10.3 ps
     - 0.32% (limit 0.5%)
     - 37.1 mW
     - 0
   * - ``uakari_pre``
     - top-32
     - +14.4 ps
     - +4.2 ps
     - 2.30% (limit 2.5%)
     - 253.1 mW
     - 0

Each run compared the locked limits, checked the benches on the RTL, the synthesized and the final netlists,
coverage, mutants, equivalence, crossings, timing in both modes at SS, TT and FF on its own extraction, the port
budgets, slew and capacitance, placement and routing, the power grid and IR drop, DRC and LVS, the outline goals and
the recorded figures. The top's DRC and LVS ran on the GDS of the new merge, with every cell defined once. The
top's ``levels`` check read the partitions' fresh reports.

The project's own checks
------------------------

::

    CHECK slvt_share PASS uakari_pre 2.46% (885/35926 cells, limit 32%)
    CHECK hold_buffer_area PASS uakari_pre hold 7.89% (408.8 um2, limit under 10%), all buffers 35.20%
    CHECK utilization PASS fft_lane 55.43% (target 55% +-1 points)
    CHECK utilization PASS paganin_filter 52.42% (target 52% +-1 points)
    CHECK utilization PASS uakari_pre channels 10.008 to 10.008 um over 4 channels (limit 12 um), utilization 63.60% (no target)
    CHECK gds_cells PASS 282 cells: 272 compared with every source copy, 9 from the DEF, 1 empty as allowed, 0 faults
    CHECK clock_insertion PASS insertion max 526.2 ps (cap 595), skew 64.8 ps (limit 100), 7 of 7 budget windows met
    CHECK store_lead PASS leads 40.2 to 46.1 ps over 8 of 8 pairs (window 35 to 50 ps)
    CHECK flat_timing PASS setup WNS 19.4 ps, hold WNS 3.9 ps over 4 runs, 0 negative figures

The scan flush shifted every chain of every level with no mismatch and no unknown (top chains of 2,834, 2,836 and
89 flops, lanes of 3,799 and the filter's 1,827), and the four-state X check and the floorplan and scan rules
passed at every level. The flat checks ran twice, on the layout flow's SPEF and on sign-off's own files, with the
same figures. The SDC sets no clock-path slew limit, so the clock-slew check had nothing to measure.

The final DEF and GDS of every level came out the same byte for byte as lane-12, filter-11 and top-32 in the
working build.

``make ci`` passed from a clean clone of a967925 with an empty HOME: 18 steps, 0 failed, in 24 minutes with 4
threads, run beside the release run. The new step, the top's collision runs, took 470 s, most of it the simulator's
build, so CI now runs past its aim of 20 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (lane-11, filter-11, top-30)
     - Release 1.1 (lane-12, filter-11, top-32)
   * - Setup, lane / filter / top (sign-off)
     - +17.0 / +17.3 / +19.6 ps
     - +18.9 / +17.3 / +14.4 ps
   * - Hold, lane / filter / top (sign-off)
     - +0.06 / +10.3 / +1.4 ps
     - +6.2 / +10.3 / +4.2 ps
   * - Flat setup and hold
     - +19.6 / +1.4 ps
     - +19.4 / +3.9 ps
   * - Insertion at SS, skew
     - 465.9 to 522.4 ps, 56.5 ps
     - 461.4 to 526.2 ps, 64.8 ps
   * - Store leads
     - 39.4 to 46.3 ps
     - 40.2 to 46.1 ps
   * - Top hold buffers, all buffers
     - 7.81%, 37.6%
     - 7.89%, 35.2%
   * - Top SLVT share
     - 3.22%
     - 2.46%
   * - Top routed wire
     - 540.1 mm
     - 482.7 mm
   * - Read register to its ``rd_out`` pin, greatest
     - 319.1 um
     - 44.8 um
   * - Top IR drop, power
     - 2.27%, 253.3 mW
     - 2.30%, 253.1 mW
   * - Top GDS
     - 174.3 MB
     - 170.5 MB

Open at release
---------------

Nothing is in ``signoff/pending``. Listed in the README: the typical-only macro views; the lane's port registers
0.8 ps inside their window and the store clock pins 0.1 ps inside theirs; the lane outputs' flat-against-block
difference at FF (12.3 ps, carried by the top's share); the write data registers left free; the ECO's routes on the
kept-back tracks; the accuracy guarantee's table range; and the surviving mutants (top 0, 97, 101, 102; lane 102).
