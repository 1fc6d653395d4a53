Release 1.0
===========

Release 1.0 is commit 83b5ea5. It was checked out fresh into a folder beside the locked limits, with an empty HOME
and an empty build folder, and built and signed off there with one command::

    make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release

The command built all three levels from synthesis to GDS with the partitions' views, ran the whole sign-off of
every level with the release bars (``signoff run signoff/LEVEL.toml --release``, partitions first), and then the
project's own checks on the final layouts. It took 83 minutes and ended::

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
     - lane-11
     - +17.0 ps
     - +0.06 ps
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
     - top-30
     - +19.6 ps
     - +1.4 ps
     - 2.27% (limit 2.5%)
     - 253.3 mW
     - 0

Each run compared the locked limits (``lock``), checked the benches on the RTL, the synthesized and the final
netlists (the top's gate-level runs from three random starts and from all ones), coverage, mutants, equivalence,
crossings, timing in both modes at SS, TT and FF on its own extraction, the port budgets, slew and capacitance,
placement and routing, the power grid and IR drop, DRC and LVS, the outline goals and the recorded figures. The top's
``levels`` check read the partitions' fresh reports.

The project's own checks
------------------------

::

    CHECK slvt_share PASS uakari_pre 3.22% (1193/37012 cells, limit 32%)
    CHECK hold_buffer_area PASS uakari_pre hold 7.81% (415.7 um2, limit under 10%), all buffers 37.57%
    CHECK utilization PASS fft_lane 55.45% (target 55% +-1 points)
    CHECK utilization PASS paganin_filter 52.42% (target 52% +-1 points)
    CHECK utilization PASS uakari_pre channels 10.008 to 10.008 um over 4 channels (limit 12 um)
    CHECK clock_insertion PASS insertion max 522.4 ps (cap 595), skew 56.5 ps (limit 100), 7 of 7 budget windows met
    CHECK store_lead PASS leads 39.4 to 46.3 ps over 8 of 8 pairs (window 35 to 50 ps)
    CHECK flat_timing PASS setup WNS 19.6 ps, hold WNS 1.4 ps over 4 runs, 0 negative figures
    reset X check uakari_pre: PASS (512 clk and 47 pclk checks, 0 unknown)
    uakari_pre: build/uakari_pre/final.def passes the floorplan and scan rules (0 failed)

The scan flush shifted every chain of every level with no mismatch and no unknown (top chains of 2,834, 2,836 and
89 flops, lanes of 3,799 and the filter's 1,827). The flat checks ran twice, on the layout flow's SPEF and on
sign-off's own files, with the same figures, since the flow extracts with sign-off's settings. The SDC sets no
clock-path slew limit, so the clock-slew check had nothing to measure.

The final DEF and GDS of every level came out the same byte for byte as lane-11, filter-11 and top-30 in the
working build, which a scratch rebuild from synthesis at d2b6c11 had also reproduced.

``make ci`` passed from a clean clone of febb4e7 with an empty HOME (17 steps, 0 failed, 16 minutes with 4 threads),
and again from a clean clone of 35a1b2d, the commit that records this release (17 steps, 0 failed).

Open at release
---------------

Nothing is in ``signoff/pending``. Listed in the README: the typical-only macro views, so that paths and power that
rest on them are estimates; the lane's hold margin of 0.06 ps on its output ports; its port registers 0.8 ps
inside their window; the store's read registers placed far north of their macros, which leaves M6 no reserve over
the store; the accuracy guarantee's table range (2 mm and up); and the surviving mutants (top 0, 97, 101, 102; lane
102).
