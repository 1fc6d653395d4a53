Release 1.5
===========

Release 1.5 brings STATUS[7] CLAMPED with CTRL[5] IRQ_CLAMPED_EN and the first-beat admission, which keeps
``s_axis_tready`` low from a tile's last beat until the engine is idle again (``runs/first_beat.rst``). Both are
patches to release 1.3's sources, applied by make to a copy in ``build/uakari_pre_1_5/src``, and the top is laid
out again from that copy by its own scripts (top-46) beside lane-13 and filter-12, which do not change. Its
candidate was commit a8a045a, which was checked out fresh into a folder beside the locked limits, with an empty HOME
and an empty build folder, and built and signed off there with one command::

    make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release

The command built the two partitions and release 1.5's top from synthesis to GDS with the partitions' views, ran
the whole sign-off of the three levels with the release bars, and then every own check. It started at 15:41:53 UTC
and ran to its end at 18:37:08 UTC (175 minutes), where it wrote its count line, "14 passed, 0 failed", with no step
run by hand. The steps,
with each one's result line:

==========================================  ===============================================================================================
Step                                        Result
==========================================  ===============================================================================================
signoff-fft_lane                            SIGNOFF PASS fft_lane: 29 passed
signoff-paganin_filter                      SIGNOFF PASS paganin_filter: 29 passed
scan-flush-fft_lane                         scan flush fft_lane: PASS
scan-flush-paganin_filter                   scan flush paganin_filter: PASS
xcheck-fft_lane                             reset X check fft_lane: PASS
xcheck-paganin_filter                       reset X check paganin_filter: PASS
check-floorplan-final-fft_lane              fft_lane: build/fft_lane/final.def passes the floorplan and scan rules (0 failed)
check-floorplan-final-paganin_filter        paganin_filter: build/paganin_filter/final.def passes the floorplan and scan rules (0 failed)
signoff-uakari_pre_1_5                      SIGNOFF PASS uakari_pre_1_5: 30 passed
scan-flush-uakari_pre_1_5                   scan flush uakari_pre: PASS
xcheck-uakari_pre_1_5                       reset X check uakari_pre: PASS; reset X check uakari_pre routed: PASS
checks-uakari_pre_1_5                       17 passed, 0 failed
checks-signoff-parasitics-uakari_pre_1_5    4 passed, 0 failed
check-floorplan-final-uakari_pre_1_5        uakari_pre: build/uakari_pre_1_5/final.def passes the floorplan and scan rules (0 failed)
make signoff, last line                     14 passed, 0 failed
==========================================  ===============================================================================================

Every final DEF and GDS of the release run (of the three levels) equals the working build's byte for byte, and so
do the top's synthesized and routed netlists, so the layouts that the recording run judged are the release run's.
The own checks on sign-off's extraction gave the same figures as on the flow's: insertion at most 520.2 ps, skew
53.5 ps, every window met, store leads 38.8 to 41.8 ps, flat setup +27.6 and hold +4.5 ps, clock-path slew at most
55.1 ps. ``signoff/pending`` is empty. Each stage was built once; no later step started a layout stage again.

A first release run, from a clean checkout of b1d3c89, was stopped while it signed off the lane: CI from a clean
clone of the same commit had failed the patched copy's design check, because the new bench run ``first_beat`` made
13 sign-off runs against the limit of 12. a8a045a moves that run to the probe runs, which CI runs.

Changes from release 1.4
------------------------

* The first-beat admission (``eco/first_beat/rtl.patch``): a tile's first beat is taken only with RUN set, the
  sequencer idle, the input FIFO empty and no beat being pushed. Its bench run ``first_beat``
  (``eco/first_beat/bench.patch``, ``runs/bench_first_beat.rst``) fails on release 1.4 and passes on release 1.5.
* CLAMPED is in the patched logic, and the top is laid out again (top-46) in place of release 1.4's metal-only
  change on top-44. Every spare group is complete and unused again (farthest register 43.1 um), so the pending row
  of release 1.4 goes. The CLAMPED ECO's stage (``eco/clamped/``) and configuration
  (``signoff/uakari_pre_clamped.toml``) leave the build and CI; they run at commit 9ba3048.
* The top's ECO stage relays clock loads whose extracted wire takes them over 52 ps of slew (five relays on
  top-46), after top-45 had 12 clock pins over the 60 ps limit.
* ``signoff/uakari_pre_1_5.toml``: the top's limits, the patched copy's description and release 1.3's goals for the
  top. ``make signoff`` signs off the partitions and this top; ``make handoff`` writes release 1.5's views.
* CI runs the filter's early sign-off check on the DEF that CI places, as the lane's, and the patched copy's bench
  and probe runs in place of release 1.4's.
* Documents: the accuracy guarantee measured down to the DARK limit (``runs/accuracy_dark_limit.rst``), the tile
  period of 16,050 cycles, the port budget comments of the partitions' configurations, and nine rules of the
  interfaces and the specification that the text had left open.

The top's worst paths
---------------------

The five worst setup and hold paths, one for each endpoint, from sign-off's timing of top-46 in the release run
(``python3 scripts/worst_paths.py --count 5 build/signoff_uakari_pre_1_5``); the recording run gave the same:

setup (42 reported paths)

==========  ======================================================================  ======================================================  ============  ==============================
Slack (ps)  Start                                                                   End                                                     Mode, corner  Class                         
==========  ======================================================================  ======================================================  ============  ==============================
+23.8       s_axis_tdata[57]                                                        u_input.gen_entry[2].stored[57]$_DFF_P_                 func SS       input to register             
+60.8       u_output.m_axis_tdata[24]$_DFF_P_                                       m_axis_tdata[24]                                        func SS       register to output            
+135.0      s_axis_tvalid                                                           u_input.gen_entry[1].u_gate.u_icg                       func TT       input to clock gate enable    
+193.5      u_control.u_reset_distribution.u_core_reset_sync.u_sync.stage2$_DFF_P_  m_axis_tvalid                                           func TT       register to output            
+268.1      u_control.u_apb_slave.write_data[5]$_DFFE_PP_                           u_control.u_reg_handshake_core.write_data[5]$_DFFE_PP_  func SS       clock crossing (max/min delay)
==========  ======================================================================  ======================================================  ============  ==============================

hold (22 reported paths)

==========  =========================================================================  =========================================================================  ============  ====================
Slack (ps)  Start                                                                      End                                                                        Mode, corner  Class               
==========  =========================================================================  =========================================================================  ============  ====================
+4.5        u_store.gen_pair[6].u_pair.advance$_SDFF_PP0_                              u_feed.lane_im[62]$_DFF_P_                                                 func FF       register to register
+8.6        u_store.collected_data[15]$_DFF_P_                                         u_input.gen_entry[1].stored[48]$_DFF_P_                                    func FF       register to register
+8.9        u_control.u_reset_distribution.u_apb_reset_sync_clk.u_sync.stage1$_DFF_P_  u_control.u_reset_distribution.u_apb_reset_sync_clk.u_sync.stage2$_DFF_P_  func FF       register to register
+10.6       u_store.gen_pair[6].u_pair.write_data_q[126]$_DFF_P_                       u_store.gen_pair[6].u_pair.gen_bank[0].u_bank.u_macro                      func FF       register to macro   
+14.9       s_axis_tdata[21]                                                           u_input.gen_entry[1].stored[21]$_DFF_P_                                    func TT       input to register   
==========  =========================================================================  =========================================================================  ============  ====================

Before and after
----------------

The table against top-44 and clamped-7 for every target is in ``runs/first_beat.rst``. In short, against release
1.4's clamped-7: sign-off setup +33.0 -> +23.8 ps and hold +8.7 -> +4.5 ps, flat +37.5 / +4.6 -> +27.6 / +4.5 ps,
insertion 468.8 to 526.9 -> 466.7 to 520.2 ps, skew 58.1 -> 53.5 ps, every budget window met on both, clock-path
slew 54.3 -> 55.1 ps, power 208.4 -> 208.8 mW, IR drop 2.26% on both, cell area 3,961.1 -> 4,004.1 um2, hold
buffers 0.73% -> 1.05%, and registers beyond 60 um of a complete unused spare group 608 -> 0.

Not run or open
---------------

* ``first_beat`` runs as a probe run in CI, not in sign-off's bench, since sign-off allows 12 runs and the top has
  12 already; sign-off's coverage, mutants and gate-level runs therefore do not include it.
* The equivalence tool was not run on top-46; sign-off's ``equiv`` and ``rtl`` prove its netlist.
* CI from a clean clone of a8a045a with an empty HOME: 21 of 21 steps in 1,678 s, beside the release run, past the
  aim of 20 minutes.
* Release 1.3's top, built from this commit, would take the new relay step of the top's ECO stage; release 1.3 is
  built from its own commit.
