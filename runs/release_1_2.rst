Release 1.2
===========

Release 1.2 is release 1.1 with the CONTRAST flag, added as a functional ECO on release 1.1's routed top
(``runs/contrast_eco.rst``). It is commit bf094ab. That commit was checked out fresh into a folder beside the locked
limits, with an empty HOME and an empty build folder, and built and signed off there with one command::

    make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release

The command built release 1.1's three levels from synthesis to GDS with the partitions' views, then the patched
copy, its synthesis and the ECO on release 1.1's final top database, and ran the whole sign-off of every
configuration with the release bars (partitions first) and the project's own checks on release 1.1's top. To land
within the session, the ECO'd top's own checks ran by hand in the same checkout while its sign-off ran, with the
same make targets that ``make signoff`` runs after it (``CONTRAST_STEPS``), and ``make signoff`` was stopped once the
ECO'd top's sign-off had ended; its last line, which counts the steps, was therefore not written. The steps:

================================================  ===========================================================
Step                                              Result
================================================  ===========================================================
signoff-fft_lane                                  SIGNOFF PASS, 29 passed
signoff-paganin_filter                            SIGNOFF PASS, 29 passed
signoff-uakari_pre (release 1.1)                  SIGNOFF PASS, 30 passed
scan-flush of fft_lane, paganin_filter and top    PASS
xcheck of fft_lane, paganin_filter and top        PASS
checks (release 1.1's top)                        16 passed, 0 failed
checks-signoff-parasitics (release 1.1's top)     4 passed, 0 failed
check-floorplan-final of the three levels         PASS
signoff-uakari_pre_contrast                       SIGNOFF FAIL, 30 passed, failed: record (pending)
scan-flush-uakari_pre_contrast (by hand)          PASS (chain 0 of 3,025 flops)
xcheck-uakari_pre_contrast (by hand)              PASS
check-floorplan-final-uakari_pre_contrast         PASS
checks-uakari_pre_contrast (by hand)              15 passed, 1 failed: clock_insertion, the store pins (pending)
checks-signoff-parasitics-uakari_pre_contrast     3 passed, 1 failed: clock_insertion, the same store pins (by hand)
================================================  ===========================================================

Two earlier release runs were stopped. The first, from 1aac366, stopped after the partitions had signed off: the
ECO'd top's ``record`` check needs its row in ``runs/signoff.csv``, which was recorded in b3033e1. The second, from
b3033e1, was stopped when the ECO'd top's scan flush, run by hand in the working build, failed on release 1.1's
chain record and its floorplan and scan rules on a scan enable net of 43 loads (contrast-12 fixed both).

Sign-off
--------

::

    SIGNOFF PASS fft_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS paganin_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uakari_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL uakari_pre_contrast (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The ECO'd top failed only ``record``: five of its figures were not in ``runs/signoff.csv`` (``bench_tile_cycles``,
``bench_tiles_start_ns``, ``bench_tiles_end_ns``, ``start_cells_moved_unresized``, ``timed_endpoints``), because the
run that first recorded it had taken only the layout and timing groups. They were recorded after the release run,
on the same layout, with ``--record --only`` runs of the checks that measure them (16,050 cycles, 132,857 and
191,270 ns, -9, 29,293 endpoints), and the row stands in ``signoff/pending`` until a whole run compares them.

=========================  ================  ==========  ===========  ===================  ========  ===
Level                      Layout            Setup (SS)  Hold         IR drop              Power     DRC
=========================  ================  ==========  ===========  ===================  ========  ===
``fft_lane``               lane-12           +18.9 ps    +6.2 ps      0.47% (limit 0.5%)   19.8 mW   0
``paganin_filter``         filter-11         +17.3 ps    +10.3 ps     0.32% (limit 0.5%)   37.1 mW   0
``uakari_pre`` (1.1)       top-32            +14.4 ps    +4.2 ps      2.30% (limit 2.5%)   253.1 mW  0
``uakari_pre_contrast``    contrast-12       +10.4 ps    +5.1 ps      2.30% (limit 2.5%)   253.5 mW  0
=========================  ================  ==========  ===========  ===================  ========  ===

The ECO's configuration includes the top's locked limits unchanged. Besides the top's checks it compared the final
layout with release 1.1's (``frozen``: ports, pins, pin order, outline, placement and clock tree, with the new flops,
the swept cells and the two resized cells excepted) and proved the final netlist equal to the resynthesized
patched RTL (``equiv``) and to the patched RTL (``rtl``); its benches, coverage and mutants ran on the patched copy.
Its goals: cells_added 1554 (at most 1,872), cells_removed 20 (60), start cells moved beyond those resized -9 (0), nets_rerouted 2492 (3,744), all met.

The final DEF and GDS of every level came out the same byte for byte as the working build, and release 1.1's three
levels the same byte for byte as in release 1.1's own release run.

The project's own checks
------------------------

On the ECO'd top (``make checks-uakari_pre_contrast``), with the partitions' lines left out::

    CHECK slvt_share PASS uakari_pre 2.44% (915/37460 cells, limit 32%)
    CHECK hold_buffer_area PASS uakari_pre hold 8.14% (436.3 um2, limit under 10%), all buffers 34.83%
    CHECK utilization PASS uakari_pre channels 10.008 to 10.008 um over 4 channels (limit 12 um), utilization 63.77% (no target)
    CHECK gds_cells PASS 282 cells: 272 compared with every source copy, 9 from the DEF, 1 empty as allowed, 0 faults
    CHECK clock_insertion FAIL insertion max 529.2 ps (cap 595), skew 65.3 ps (limit 100), 6 of 7 budget windows met
    CHECK store_lead PASS leads 40.2 to 46.1 ps over 8 of 8 pairs (window 35 to 50 ps)
    CHECK flat_timing PASS setup WNS 10.4 ps, hold WNS 5.1 ps over 4 runs, 0 negative figures

Release 1.1's top gave the same lines as in ``runs/release_1_1.rst`` (16 passed). The scan flush shifted every chain
with no mismatch and no unknown, the ECO'd top's chain 0 now 3,025 flops long (2,834 in release 1.1), and the
four-state X check and the floorplan and scan rules passed on both tops. The SDC sets no clock-path slew limit, so
the clock-slew check had nothing to measure.

Worst paths at sign-off
-----------------------

From each run's timing reports (``build/signoff_LEVEL/timing``) and the worst path of each mode and corner that its
slack check names, by ``python3 scripts/worst_paths.py build/signoff_LEVEL``. The reports hold the worst paths of
each path group, so a list is the worst of those reported, one path for each endpoint.

``fft_lane``, setup:

==========  ====================  =====================  ============  ==================
Slack (ps)  Start                 End                    Mode, corner  Class             
==========  ====================  =====================  ============  ==================
+18.9       out_re_q[0]$_DFF_P_   out_re[0]              func SS       register to output
+34.8       in_first              first_q[1]$_SDFF_PP0_  func SS       input to register 
+86.5       out_im_q[14]$_DFF_P_  out_im[14]             func TT       register to output
+154.8      in_re[14]             in_re_q[14]$_DFF_P_    func TT       input to register 
+4488.2     advance               advance_q$_DFF_P_      shift SS      input to register 
==========  ====================  =====================  ============  ==================

``fft_lane``, hold:

==========  ====================================================  ====================================================  ============  ====================
Slack (ps)  Start                                                 End                                                   Mode, corner  Class               
==========  ====================================================  ====================================================  ============  ====================
+6.2        out_im_q[12]$_DFF_P_                                  out_im[12]                                            func FF       register to output  
+8.1        unit[3].multiply.u_multiply.sample_re_q[2]$_DFF_P_    unit[3].multiply.u_multiply.sample_re_q[7]$_DFF_P_    func FF       register to register
+15.0       unit[9].multiply.u_multiply.twiddle_sum_q[5]$_DFF_P_  unit[9].multiply.u_multiply.twiddle_sum_q[4]$_DFF_P_  func TT       register to register
+15.4       unit[1].multiply.u_multiply.operand_im_q[4]$_DFF_P_   unit[1].multiply.u_multiply.operand_im_q[5]$_DFF_P_   func TT       register to register
+16.7       unit[7].multiply.u_multiply.twiddle_sum_q[2]$_DFF_P_  unit[7].multiply.u_multiply.twiddle_sum_q[4]$_DFF_P_  func TT       register to register
==========  ====================================================  ====================================================  ============  ====================

``paganin_filter``, setup:

==========  ====================================  =======================================  ============  ==================
Slack (ps)  Start                                 End                                      Mode, corner  Class             
==========  ====================================  =======================================  ============  ==================
+17.3       advance                               u_table.gen_bank[2].u_bank.u_ram         func SS       input to macro    
+22.6       out_valid[3]$_DFFE_PP_                out_valid[3]                             func SS       register to output
+146.2      coef_addr[5]                          u_table.write_address_q[5]$_DFF_P_       func TT       input to register 
+147.4      gen_lane[1].u_lane.out_re[4]$_DFF_P_  out_re[20]                               func FF       register to output
+212.0      lane_re[36]                           gen_lane[2].u_lane.re_stage1[4]$_DFF_P_  func FF       input to register 
==========  ====================================  =======================================  ============  ==================

``paganin_filter``, hold:

==========  ===========================================  ===========================================  ============  ====================
Slack (ps)  Start                                        End                                          Mode, corner  Class               
==========  ===========================================  ===========================================  ============  ====================
+10.3       coef_wdata[6]                                u_table.write_data_q[6]$_DFF_P_              func FF       input to register   
+15.6       gen_lane[3].u_lane.out_im[14]$_DFF_P_        out_im[62]                                   func FF       register to output  
+18.6       gen_lane[0].u_lane.weight_stage3[3]$_DFF_P_  gen_lane[0].u_lane.weight_stage3[1]$_DFF_P_  func TT       register to register
+19.1       gen_lane[0].u_lane.weight_stage3[4]$_DFF_P_  gen_lane[0].u_lane.weight_stage3[3]$_DFF_P_  func TT       register to register
+19.3       u_table.coefficients[20]$_SDFF_PP0_          u_table.coefficients[19]$_SDFF_PP0_          func TT       register to register
==========  ===========================================  ===========================================  ============  ====================

``uakari_pre`` (release 1.1), setup:

==========  ================================================  ==================================  ============  ==========================
Slack (ps)  Start                                             End                                 Mode, corner  Class                     
==========  ================================================  ==================================  ============  ==========================
+14.4       m_axis_tready                                     u_output.u_output_gate.u_icg        func SS       input to clock gate enable
+19.4       u_store.gen_pair[7].u_pair.read_data[56]$_DFF_P_  u_store.collected_data[56]$_DFF_P_  func SS       register to register      
+27.1       u_write.word_data[19]$_DFF_P_                     u_statistics.word_or_q[14]$_DFF_P_  func SS       register to register      
+33.2       u_store.gen_pair[7].u_pair.read_data[69]$_DFF_P_  u_store.collected_data[69]$_DFF_P_  func SS       register to register      
+61.0       u_output.m_axis_tdata[42]$_DFF_P_                 m_axis_tdata[42]                    func SS       register to output        
==========  ================================================  ==================================  ============  ==========================

``uakari_pre`` (release 1.1), hold:

==========  ===============================================  ==================================================  ============  ====================
Slack (ps)  Start                                            End                                                 Mode, corner  Class               
==========  ===============================================  ==================================================  ============  ====================
+4.2        u_shift.gen_component[2].left_amount[1]$_DFF_P_  u_store.gen_pair[2].u_pair.read_data[66]$_DFF_P_    func FF       register to register
+5.5        u_store.write_data_q[25]$_DFF_P_                 u_statistics.point_sums[10]$_DFF_P_                 func FF       register to register
+5.6        u_store.write_data_q[31]$_DFF_P_                 u_statistics.magnitude_or[1]$_SDFF_PP0_             func FF       register to register
+6.8        u_statistics.point_sums[11]$_DFF_P_              u_store.gen_pair[4].u_pair.write_data_q[7]$_DFF_P_  func FF       register to register
+7.0        u_store.write_data_q[22]$_DFF_P_                 u_statistics.point_sums[6]$_DFF_P_                  func FF       register to register
==========  ===============================================  ==================================================  ============  ====================

``uakari_pre_contrast`` (release 1.2), setup:

==========  ======================================================================  ==================================  ============  =============================
Slack (ps)  Start                                                                   End                                 Mode, corner  Class                        
==========  ======================================================================  ==================================  ============  =============================
+10.4       u_control.u_reset_distribution.u_core_reset_sync.u_sync.stage2$_DFF_P_  u_store.u_early_gate.u_icg          func SS       register to clock gate enable
+13.8       u_input.smallest_clamped[0]$_DFF_P_                                     u_input.contrast_limit[19]$_DFF_P_  func SS       register to register         
+18.5       u_control.u_reset_distribution.u_core_reset_sync.u_sync.stage2$_DFF_P_  u_store.capture_pair[1]$_SDFF_PP0_  func SS       register to register         
+18.6       u_control.u_reset_distribution.u_core_reset_sync.u_sync.stage2$_DFF_P_  u_store.capture_pair[0]$_SDFF_PP0_  func SS       register to register         
+50.6       u_control.u_reset_distribution.u_core_reset_sync.u_sync.stage2$_DFF_P_  m_axis_tvalid                       func SS       register to output           
==========  ======================================================================  ==================================  ============  =============================

``uakari_pre_contrast`` (release 1.2), hold:

==========  ===============================================  ==================================================  ============  ====================
Slack (ps)  Start                                            End                                                 Mode, corner  Class               
==========  ===============================================  ==================================================  ============  ====================
+5.1        u_shift.gen_component[2].left_amount[1]$_DFF_P_  u_store.gen_pair[2].u_pair.read_data[66]$_DFF_P_    func FF       register to register
+6.6        u_statistics.point_sums[11]$_DFF_P_              u_store.gen_pair[4].u_pair.write_data_q[7]$_DFF_P_  func FF       register to register
+7.3        u_store.write_data_q[25]$_DFF_P_                 u_statistics.point_sums[10]$_DFF_P_                 func FF       register to register
+7.4        u_input.beat_smallest[7]$_DFF_P_                 u_input.pairs_smallest[30]$_DFF_P_                  func FF       register to register
+7.4        u_store.write_data_q[31]$_DFF_P_                 u_statistics.magnitude_or[1]$_SDFF_PP0_             func FF       register to register
==========  ===============================================  ==================================================  ============  ====================

CI
--

``make ci`` through ``.ci/run`` (``THREADS=4 CI_JOBS=2``) passed from a clean clone of 1aac366 with an empty HOME:
21 steps, 0 failed, in 920 s (15.3 minutes), beside the first release run. The steps that b3033e1 changed after
1aac366 are the sign-off record and documents, which CI does not read.

Open at release
---------------

``signoff/pending`` lists the ECO'd top's store clock pins at 475.4 ps against the plan's window of 450 to 475 ps,
and its ``record`` check as above.
Listed in the README: the typical-only macro views, the accuracy flag's miss on a hot pixel of exactly 18·m, the
write data registers left free, and the surviving mutants (top 1, 97, 102 and 103 on the patched copy, release
1.1's four; lane 102).
