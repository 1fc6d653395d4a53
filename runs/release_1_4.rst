Release 1.4
===========

Release 1.4 adds STATUS[7] CLAMPED and CTRL[5] IRQ_CLAMPED_EN to the engine as a metal-only change on release 1.3's
routed top (top-44), made from 18 of its spare cells (``runs/eco_clamped.rst``). Every cell of every level keeps
its master and place, so only the top's metal and via layers differ from release 1.3. ``rtl/`` and ``tb/`` stay
release 1.3's; the change's RTL and bench are ``eco/clamped/rtl.patch`` and ``bench.patch``, which make applies to
a copy. Its candidate was commit 83c1ebc, which was checked out fresh into a folder beside the locked limits, with an
empty HOME and an empty build folder, and built and signed off there with one command::

    make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release

The command built the three levels of release 1.3 from synthesis to GDS with the partitions' views, made the
change on top-44 (clamped-7), ran the whole sign-off of the three levels and of the ECO'd top with the release bars,
and then every own check on both tops. It started at 02:51:08 UTC. It ran to its end at 05:26:51 UTC (155 minutes) and wrote
its count line, "19 passed, 2 failed", with no step run by hand. The steps, with each one's result line:

==============================================  ===============================================================================================
Step                                            Result
==============================================  ===============================================================================================
signoff-fft_lane                                SIGNOFF PASS fft_lane: 29 passed
signoff-paganin_filter                          SIGNOFF PASS paganin_filter: 29 passed
signoff-uakari_pre                              SIGNOFF PASS uakari_pre: 30 passed
scan-flush-fft_lane                             scan flush fft_lane: PASS
scan-flush-paganin_filter                       scan flush paganin_filter: PASS
scan-flush-uakari_pre                           scan flush uakari_pre: PASS
xcheck-fft_lane                                 reset X check fft_lane: PASS
xcheck-paganin_filter                           reset X check paganin_filter: PASS
xcheck-uakari_pre                               reset X check uakari_pre: PASS; reset X check uakari_pre routed: PASS
checks                                          17 passed, 0 failed
checks-signoff-parasitics                       4 passed, 0 failed
check-floorplan-final-fft_lane                  fft_lane: build/fft_lane/final.def passes the floorplan and scan rules (0 failed)
check-floorplan-final-paganin_filter            paganin_filter: build/paganin_filter/final.def passes the floorplan and scan rules (0 failed)
check-floorplan-final-uakari_pre                uakari_pre: build/uakari_pre/final.def passes the floorplan and scan rules (0 failed)
signoff-uakari_pre_clamped                      SIGNOFF FAIL uakari_pre_clamped (not signed off): 27 passed
scan-flush-uakari_pre_clamped                   scan flush uakari_pre: PASS
xcheck-uakari_pre_clamped                       reset X check uakari_pre: PASS; reset X check uakari_pre routed: PASS
checks-uakari_pre_clamped                       16 passed, 1 failed
checks-signoff-parasitics-uakari_pre_clamped    4 passed, 0 failed
check-floorplan-final-uakari_pre_clamped        uakari_pre: build/uakari_pre_clamped/final.def passes the floorplan and scan rules (0 failed)
check-eco-uakari_pre_clamped                    PASS 5 registers compared on 16384 assignments
make signoff, last line                         19 passed, 2 failed
==============================================  ===============================================================================================

The ECO'd top's sign-off failed on four checks for one cause: its configuration names the patched copy's synthesis
as ``files.synth``, and no step of ``make signoff`` had built it before the ECO'd top's sign-off (the working build
had it from earlier work, so the recording run passed). ``size``, ``equiv`` and ``gatesim`` stopped on the missing
netlist, and ``record`` on the one figure it did not measure (``synth_cells``). Every other check of the ECO'd top
passed (27). The own checks' one failure is the spare cover (``signoff/pending``). Commit c2d719e makes the ECO'd
top's sign-off and ``make signoff`` wait for that synthesis. The last step then built that synthesis itself, and make
redid the partitions' and the top's stages behind it first, for a reason not yet traced; every layout came out the
same byte for byte. A release run at
c2d719e was not made in this session, so release 1.4 is not established by a release run yet; the whole
``--record`` run of the same layout (``runs/signoff.csv``, SIGNOFF PASS, 30 checks, equiv, gatesim and size among
them) is the ECO'd top's last complete sign-off.

Every final DEF and GDS of the release run (of the three levels and the ECO'd top) equals the working build's byte
for byte, and so the layouts that the ``--record`` runs judged (compared again after the last step's rebuild).

A first release run, from a clean checkout of ac7129d, stopped after building the three levels: make found no rule
for the start's scan chain record, which the top's stages write beside their database but no rule named. 83c1ebc
names it, and the change's map of spare flops and its chain record, as made with their databases.

Changes from release 1.3
------------------------

* The change: the interface and the specification first (777afce), then ``eco/clamped/rtl.patch``, the bench patch
  (16 of 16 sign-off runs and 4 probe runs pass on the copy, lines 99.4%, mutants 29 of 30 with release 1.3's
  survivors), and the stage on the routed database (``eco/clamped/``): 18 spare cells of ``spare_band_4`` and
  ``spare_band_3``, 4 moved pins, both flops on the register file's clock leaf and on scan chain 1, 40 nets routed
  again (44 differ from top-44, counting 4 that the router moved at their pins), no cell added, removed, resized or
  moved.
* ``signoff/uakari_pre_clamped.toml``: the same limits, the patched copy's description, ``[frozen]`` from top-44's
  routed DEF keeping ports, pins, pin order, outline, placement, base layers and the clock tree (the two spare flops'
  clock pins excepted), and the goals written before the first trial.
* Own checks: the insertion check reports the 12 lock-up latches as a group of their own (``runs/lockup_latches.rst``),
  the scan flush reads every level's routed netlist, the reset X check runs on the routed top too, and the
  spare-cell check counts a spare in use as logic.
* ``make signoff`` runs the ECO'd top's sign-off and own checks after release 1.3's levels; ``make handoff`` writes
  release 1.4's views from the ECO'd top (``HANDOFF_TOP=release_1_3`` writes release 1.3's), and CI adds the patched
  copy's bench and collision runs.

The ECO'd top's worst paths
---------------------------

The five worst setup and hold paths, one for each endpoint, from sign-off's timing of clamped-7
of the release run (``python3 scripts/worst_paths.py --count 5 build/signoff_uakari_pre_clamped``):

setup (44 reported paths)

==========  =============================================  ======================================================  ============  ==============================
Slack (ps)  Start                                          End                                                     Mode, corner  Class                         
==========  =============================================  ======================================================  ============  ==============================
+33.0       s_axis_tdata[45]                               u_input.gen_entry[0].stored[45]$_DFF_P_                 func SS       input to register             
+53.9       u_output.m_axis_tdata[1]$_DFF_P_               m_axis_tdata[1]                                         func SS       register to output            
+139.1      m_axis_tready                                  u_output.u_output_gate.u_icg                            func TT       input to clock gate enable    
+186.9      u_output.m_axis_tdata[63]$_DFF_P_              m_axis_tdata[63]                                        func TT       register to output            
+411.5      u_control.u_apb_slave.write_data[9]$_DFFE_PP_  u_control.u_reg_handshake_core.write_data[9]$_DFFE_PP_  func SS       clock crossing (max/min delay)
==========  =============================================  ======================================================  ============  ==============================

hold (22 reported paths)

==========  ==========================================================================  =====================================================  ============  ====================
Slack (ps)  Start                                                                       End                                                    Mode, corner  Class               
==========  ==========================================================================  =====================================================  ============  ====================
+8.7        u_store.gen_pair[3].u_pair.read_address_q[3]$_DFF_P_                        u_store.gen_pair[3].u_pair.gen_bank[1].u_bank.u_macro  func FF       register to macro   
+9.1        u_store.gen_pair[3].u_pair.read_data[28]$_DFF_P_                            u_store.collected_data[80]$_DFF_P_                     func FF       register to register
+14.1       s_axis_tdata[12]                                                            u_input.gen_entry[2].stored[12]$_DFF_P_                func TT       input to register   
+31.6       u_output.m_axis_tdata[48]$_DFF_P_                                           m_axis_tdata[48]                                       func FF       register to output  
+153.9      u_control.u_reset_distribution.u_apb_reset_sync_pclk.u_sync.stage2$_DFF_P_  scan_out[2]                                            func SS       register to output  
==========  ==========================================================================  =====================================================  ============  ====================

Before and after
----------------

The table against top-44 for every target of the specification is in ``runs/eco_clamped.rst``. In short: sign-off
setup +33.4 -> +33.0 ps and hold +8.7 -> +8.7 ps, insertion 468.2 to 526.1 -> 468.8 to 526.9 ps, skew 57.9 ->
58.1 ps, every budget window met on both, power 208.4 mW and IR drop 2.26% on both, hold buffers, SLVT share and
cell area unchanged, and the spare groups complete and unused 31 -> 29, with 608 registers then beyond 60 µm of one.

Not run or open
---------------

* The spare cells' cover on the ECO'd top stands in ``signoff/pending``; its step of the release run fails on it
  alone.
* eqcheck gives no answer on the routed top (``runs/eco_clamped.rst``); sign-off's ``equiv`` and ``rtl`` prove the
  ECO'd netlist.
* CI from a clean clone of 83c1ebc with an empty HOME: 21 of 21 steps in 912 s, beside the release run.
* The release run at c2d719e, and why the ECO's last step started the partitions' stages again, are the next work.
