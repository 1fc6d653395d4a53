Release 1.2.1
=============

Release 1.2.1 is release 1.2 with the ECO'd top's store clock pins back in their window and the ECO'd top signed
off (``runs/contrast_eco.rst``, contrast-13). It changes no function: ``rtl/``, the benches and the two patches
under ``eco/contrast/`` are release 1.2's. It is commit a37b918. That commit was checked out fresh into a folder
beside the locked limits, with an empty HOME and an empty build folder, and built and signed off there with one
command::

    make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release

The command built release 1.1's three levels from synthesis to GDS with the partitions' views, then the patched
copy, its synthesis and the ECO on release 1.1's final top database, ran the whole sign-off of all four
configurations with the release bars (partitions first), and then every own check on both tops. It ran to its end
from 16:31:43 to 18:39:23 UTC (128 minutes) and wrote its count line, with no step run by hand. The steps, with each one's result line:

================================================  ===========================================================
Step                                              Result
================================================  ===========================================================
signoff-fft_lane                                  SIGNOFF PASS fft_lane: 29 passed
signoff-paganin_filter                            SIGNOFF PASS paganin_filter: 29 passed
signoff-uakari_pre (release 1.1)                  SIGNOFF PASS uakari_pre: 30 passed
scan-flush of fft_lane, paganin_filter and top    scan flush LEVEL: PASS (each)
xcheck of fft_lane, paganin_filter and top        reset X check LEVEL: PASS (each)
checks (release 1.1's top)                        16 passed, 0 failed
checks-signoff-parasitics (release 1.1's top)     4 passed, 0 failed
check-floorplan-final of the three levels         LEVEL: build/LEVEL/final.def passes the floorplan and scan
                                                  rules (0 failed), each
signoff-uakari_pre_contrast                       SIGNOFF PASS uakari_pre_contrast: 31 passed
scan-flush-uakari_pre_contrast                    scan flush uakari_pre: PASS (chain 0 of 3,025 flops)
xcheck-uakari_pre_contrast                        reset X check uakari_pre: PASS
checks-uakari_pre_contrast                        16 passed, 0 failed
checks-signoff-parasitics-uakari_pre_contrast     4 passed, 0 failed
check-floorplan-final-uakari_pre_contrast         uakari_pre: build/uakari_pre_contrast/final.def passes the
                                                  floorplan and scan rules (0 failed)
make signoff, last line                           20 passed, 0 failed
================================================  ===========================================================

An earlier start from f03b369 stopped two minutes in: make found no rule for a partition's timing view behind its
content stamp (a pattern rule may not appear twice in one chain, and the stamps are made by one), and it deleted a
partition's synthesized netlist as an intermediate file. a37b918 gives each view an explicit rule a corner and
keeps every built file; nothing else changed between the two commits.

Changes from release 1.2
------------------------

* Store window: the ECO's repair stage trims a store pair's clock chain by flavour swaps when its pins or its lead
  leave the plan's windows. Pair 7's first two pads went to LVT; its pins came from 474.0 to 475.4 ps to 470.3 to
  471.7 ps, and its lead from 44.5 to 48.1 ps. Before choosing that lever, ``make trunk-neighbours-uakari_pre_contrast``
  listed the ECO's wires under the riser and its west branch net by net (``runs/contrast_trunk_neighbours.rst``):
  about 20 µm on each of M2, M3 and M4 under each, from some hundred nets, which no single rule takes away, and
  release 1.1 had left the pins only 0.1 ps inside the window.
* Goal on moved cells: ``cells_moved`` at most 2, the two start cells that the repair resized and legalized where
  they grew, in place of ``cells_moved - cells_resized`` at most 0, which read −9 and would have passed with nine
  unresized start cells moved. It failed on a copy of contrast-13's DEF with one more inverter moved by a site
  (``cells_moved: 3 (at most 2)``), where the old formula read −10.
* Record: the ECO'd top's row of ``runs/signoff.csv`` comes from one whole ``--record`` run of contrast-13 (30 checks
  passed; ``record`` failed only on the pending row that the run was to clear, which was then removed), committed in
  b250ed6 before the release run.
* Make judges inputs by content: every layout stage, the partitions' views, synthesis and the ECO chain wait on
  SHA-256 stamps of their inputs, rewritten only when the content changes. In the working build, touching every
  source file, patch and script reran no stage.
* Hand-off: ``make handoff`` on contrast-13, and ``scripts/handoff/splice_tables.py`` put its generated tables into
  ``doc/integration.rst``; the prose figures that rest on them follow.
* README: about half its length, with a table of releases.

Sign-off
--------

::

    SIGNOFF PASS fft_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS paganin_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uakari_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS uakari_pre_contrast: 31 passed; not applicable: antenna, rebuilt, faults

Each ran with the release bars and ``signoff/pending`` empty. The ECO'd top's ``record`` check compared its 18
figures with the row that the whole ``--record`` run had written.

=========================  ================  ==========  ===========  ===================  ========  ===
Level                      Layout            Setup (SS)  Hold         IR drop              Power     DRC
=========================  ================  ==========  ===========  ===================  ========  ===
``fft_lane``               lane-12           +18.9 ps    +6.2 ps      0.47% (limit 0.5%)   19.8 mW   0
``paganin_filter``         filter-11         +17.3 ps    +10.3 ps     0.32% (limit 0.5%)   37.1 mW   0
``uakari_pre`` (1.1)       top-32            +14.4 ps    +4.2 ps      2.30% (limit 2.5%)   253.1 mW  0
``uakari_pre_contrast``    contrast-13       +10.5 ps    +5.1 ps      2.30% (limit 2.5%)   253.5 mW  0
=========================  ================  ==========  ===========  ===================  ========  ===

The ECO'd top's ``frozen`` check kept ports, pins, pin order, outline, placement and clock tree against release
1.1's final DEF, with the new flops, the swept cells, the two resized cells and pair 7's two store pads excepted.
Its goals: cells_added 1,554 (at most 1,872), cells_removed 20 (60), cells_moved 2 (2), nets_rerouted 2,492
(3,744), all met; 13 cells resized.

Layouts
-------

The final DEF and GDS of every level came out the same byte for byte as the working build; lane-12, filter-11 and
top-32 the same as in release 1.2's release run, and contrast-13 the same as the layout that the ``--record`` run
judged.

The ECO'd top, before and after
-------------------------------

The ECO'd top changed from contrast-12 (release 1.2) to contrast-13 only by the store window trim and the repair
that followed it; the patch stage is the same.

==========================  ============================  ============================
Figure                      contrast-12 (1.2)             contrast-13 (1.2.1)
==========================  ============================  ============================
Setup, sign-off             +10.4 ps                      +10.5 ps
Hold, sign-off              +5.1 ps                       +5.1 ps
Flat setup / hold           +10.4 / +5.1 ps               +10.5 / +5.1 ps
IR drop, power              2.30%, 253.5 mW               2.30%, 253.5 mW
Insertion, SS, every sink   463.9 to 529.2 ps             463.9 to 529.3 ps
Skew, both levels           65.3 ps                       65.4 ps
Store clock pins            463.9 to 475.4 ps (missed)    463.9 to 473.8 ps
Pair 7's store pins, lead   474.0 to 475.4 ps, 44.5 ps    470.3 to 471.7 ps, 48.1 ps
Budget windows met          6 of 7                        7 of 7
Store clock leads           40.2 to 46.1 ps               40.2 to 48.1 ps
Hold buffers, SLVT          8.14%, 2.44%                  8.14%, 2.44%
Cells added, removed        1,554, 20                     1,554, 20
Cells resized, moved        11, 2                         13, 2
Nets routed again           2,492                         2,492
==========================  ============================  ============================

The project's own checks
------------------------

On the ECO'd top (``make checks-uakari_pre_contrast``), with the partitions' lines left out::

    CHECK slvt_share PASS uakari_pre 2.44% (914/37460 cells, limit 32%)
    CHECK hold_buffer_area PASS uakari_pre hold 8.14% (436.3 um2, limit under 10%), all buffers 34.83%
    CHECK utilization PASS uakari_pre channels 10.008 to 10.008 um over 4 channels (limit 12 um), utilization 63.77% (no target)
    CHECK gds_cells PASS 282 cells: 272 compared with every source copy, 9 from the DEF, 1 empty as allowed, 0 faults
    CHECK clock_insertion PASS insertion max 529.3 ps (cap 595), skew 65.4 ps (limit 100), 7 of 7 budget windows met
    CHECK store_lead PASS leads 40.2 to 48.1 ps over 8 of 8 pairs (window 35 to 50 ps)
    CHECK flat_timing PASS setup WNS 10.5 ps, hold WNS 5.1 ps over 4 runs, 0 negative figures

The same four flat checks on sign-off's own files gave the same figures. Release 1.1's top gave the lines of
``runs/release_1_1.rst`` again. The SDC sets no clock-path slew limit, so the clock-slew check had nothing to
measure.

Worst paths of the ECO'd top at sign-off
----------------------------------------

From the release run's timing reports, by ``python3 scripts/worst_paths.py build/signoff_uakari_pre_contrast``;
the ``--record`` run gave the same tables. contrast-12's are in ``runs/release_1_2.rst``: its worst setup path was
the same clock gate enable at +10.4 ps, and its worst hold path the same store read register at +5.1 ps. The
partitions' and release 1.1's top's lists are unchanged from release 1.2's.

``uakari_pre_contrast`` (contrast-13), setup, 46 reported paths:

==========  ======================================================================  ==================================  ============  =============================
Slack (ps)  Start                                                                   End                                 Mode, corner  Class                        
==========  ======================================================================  ==================================  ============  =============================
+10.5       u_control.u_reset_distribution.u_core_reset_sync.u_sync.stage2$_DFF_P_  u_store.u_early_gate.u_icg          func SS       register to clock gate enable
+13.7       u_input.smallest_clamped[0]$_DFF_P_                                     u_input.contrast_limit[19]$_DFF_P_  func SS       register to register         
+18.6       u_control.u_reset_distribution.u_core_reset_sync.u_sync.stage2$_DFF_P_  u_store.capture_pair[1]$_SDFF_PP0_  func SS       register to register         
+18.7       u_control.u_reset_distribution.u_core_reset_sync.u_sync.stage2$_DFF_P_  u_store.capture_pair[0]$_SDFF_PP0_  func SS       register to register         
+50.6       u_control.u_reset_distribution.u_core_reset_sync.u_sync.stage2$_DFF_P_  m_axis_tvalid                       func SS       register to output           
==========  ======================================================================  ==================================  ============  =============================

``uakari_pre_contrast`` (contrast-13), hold, 42 reported paths:

==========  ===============================================  ==================================================  ============  ====================
Slack (ps)  Start                                            End                                                 Mode, corner  Class               
==========  ===============================================  ==================================================  ============  ====================
+5.1        u_shift.gen_component[2].left_amount[1]$_DFF_P_  u_store.gen_pair[2].u_pair.read_data[66]$_DFF_P_    func FF       register to register
+6.7        u_statistics.point_sums[11]$_DFF_P_              u_store.gen_pair[4].u_pair.write_data_q[7]$_DFF_P_  func FF       register to register
+7.3        u_store.write_data_q[25]$_DFF_P_                 u_statistics.point_sums[10]$_DFF_P_                 func FF       register to register
+7.4        u_input.beat_smallest[7]$_DFF_P_                 u_input.pairs_smallest[30]$_DFF_P_                  func FF       register to register
+7.5        u_store.write_data_q[31]$_DFF_P_                 u_statistics.magnitude_or[1]$_SDFF_PP0_             func FF       register to register
==========  ===============================================  ==================================================  ============  ====================

CI
--

``make ci`` through ``.ci/run`` (``THREADS=4 CI_JOBS=2``) passed from a clean clone of a37b918 with an empty HOME: 21
steps, 0 failed, in 788 s (13.1 minutes) from the start of the package installation to the count line, beside the
release run.

Open at release
---------------

``signoff/pending`` is empty. Listed in the README: the typical-only macro views, the accuracy flag's miss on a
margin pixel of exactly 18·m, the ECO's wires under the trunk (pair 7's lead is 48.1 ps of its 50), the write data
registers left free, and the surviving mutants (top 1, 97, 102 and 103 on the patched copy; lane 102).
