Release 1.3
===========

Release 1.3 is the engine's next revision: the CONTRAST flag in the sources, the top laid out again from them with
its hold buffers, repeaters and power cut at their causes (``runs/recovery.rst``), spare cells for metal-only
changes, the filter's outputs loaded as the top loads them, and a 60 ps limit on clock-path slew at every level. Its
function is release 1.2's, and the locked testbench passes on it unchanged. It is commit 7bac661. That commit was
checked out fresh into a folder beside the locked limits, with an empty HOME and an empty build folder, and built
and signed off there with one command::

    make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release

The command built the three levels from synthesis to GDS with the partitions' views, ran the whole sign-off of the
three levels with the release bars (partitions first), and then every own check. It ran to its end from 21:29:52 to
22:50:53 UTC (81 minutes) and wrote its count line, with no step run by hand. The steps, with each one's result
line:

================================================  ===========================================================
Step                                              Result
================================================  ===========================================================
signoff-fft_lane                                  SIGNOFF PASS fft_lane: 29 passed
signoff-paganin_filter                            SIGNOFF PASS paganin_filter: 29 passed
signoff-uakari_pre                                SIGNOFF PASS uakari_pre: 30 passed
scan-flush of fft_lane, paganin_filter and top    scan flush LEVEL: PASS (each)
xcheck of fft_lane, paganin_filter and top        reset X check LEVEL: PASS (each)
checks                                            17 passed, 0 failed
checks-signoff-parasitics                         4 passed, 0 failed
check-floorplan-final of the three levels         LEVEL: build/LEVEL/final.def passes the floorplan and scan
                                                  rules (0 failed), each
make signoff, last line                           14 passed, 0 failed
================================================  ===========================================================

Every final DEF and GDS of the release run equals the working build's byte for byte, and so the layouts that the
``--record`` runs judged.

Changes from release 1.2.1
--------------------------

* Sources: ``eco/contrast/rtl.patch`` applied to ``rtl/`` and ``bench.patch`` to ``tb/`` and ``designs/`` in one
  commit (05cf0e7), since release 1.2's functional change is the base of the new layout, and ``tb/`` equals the
  locked testbench. The ECO flow left main's make, CI and hand-off; release 1.2.1 stays buildable from a37b918.
* One further RTL change: each store macro is clocked through a gate of its own (``store_bank``'s
  ``u_macro_gate``), whose reason is the baseline's power breakdown (47.3 mW of 253.5 mW on the macros'
  free-running clock pins). The locked bench passes 16 of 16 with 99.4% of lines, and 29 of 30 mutants are killed
  (survivors 1, 97, 102 and 103, as in release 1.2).
* The top laid out again (top-44), with the goals set before its first layout (b19bb6d) and met: hold buffers
  8.14% -> 0.73%, buffers of every kind 34.83% -> 11.75%, cell area 5,360.0 -> 3,961.1 um2 with the spares, power
  253.5 -> 208.4 mW, sign-off setup and hold +10.5 / +5.1 -> +33.4 / +8.7 ps (``runs/recovery.rst``).
* Scan chains ordered by clock branch once the tree stands, with 12 lock-up latches listed under sign-off's
  ``[[allow]]``; the scan flush, the chain trace and the floorplan check follow them.
* Spare cells: 31 groups of 16 cells, 72.3 um2 (1.83% of the top's cell area), every register within 41.7 um of a
  complete group.
* filter-12: its outputs loaded with the least load of the top's extraction (DR-14), every port group within 5 ps
  of flat at FF on top-44. lane-13: lane-12's sources, whose tree the new clock-path limit changed.
* Clock-path slew at most 60 ps in every level's SDC; the clock-slew check reads it and fails a level without one.
* Hand-off: ``make handoff`` regenerated the integration notes' tables on lane-13, filter-12 and top-44 at one
  commit (6decce4). At the release commit ``make handoff`` stops at its first layout run, because the layout rules'
  command line now starts with a setting; abdc26c fixed that after the release commit, and ``make signoff`` does
  not use it.

Sign-off
--------

::

    SIGNOFF PASS fft_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS paganin_filter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uakari_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ran with the release bars and ``signoff/pending`` empty, and each ``record`` check compared its figures with
the row that the whole ``--record`` run of the same layout had written (committed in 7bac661). The top's goals
passed, 7 of 7.

===================  ===========  ==========  ========  ===================  ========  ===
Level                Layout       Setup (SS)  Hold      IR drop              Power     DRC
===================  ===========  ==========  ========  ===================  ========  ===
``fft_lane``         lane-13      +18.9 ps    +6.5 ps   0.47% (limit 0.5%)   20.2 mW   0
``paganin_filter``   filter-12    +11.1 ps    +10.0 ps  0.32% (limit 0.5%)   37.0 mW   0
``uakari_pre``       top-44       +33.4 ps    +8.7 ps   2.26% (limit 2.5%)   208.4 mW  0
===================  ===========  ==========  ========  ===================  ========  ===

Worst paths at sign-off
-----------------------

From the release run's timing reports, by ``python3 scripts/worst_paths.py build/signoff_LEVEL``.

fft_lane (lane-13)
~~~~~~~~~~~~~~~~~~

Setup (12 reported paths)

==========  ====================  =====================  ============  ==================
Slack (ps)  Start                 End                    Mode, corner  Class             
==========  ====================  =====================  ============  ==================
+18.9       out_re_q[12]$_DFF_P_  out_re[12]             func SS       register to output
+27.5       in_re[3]              in_re_q[3]$_DFF_P_     func SS       input to register 
+122.1      valid_q[78]$_DFF_P_   scan_out[0]            func FF       register to output
+149.9      in_first              first_q[1]$_SDFF_PP0_  func TT       input to register 
+215.1      in_re[2]              in_re_q[2]$_DFF_P_     func FF       input to register 
==========  ====================  =====================  ============  ==================

Hold (16 reported paths)

==========  ====================  ===================================================  ============  ==============================
Slack (ps)  Start                 End                                                  Mode, corner  Class                         
==========  ====================  ===================================================  ============  ==============================
+6.5        out_re_q[8]$_DFF_P_   out_re[8]                                            func FF       register to output            
+7.0        in_im[7]              in_im_q[7]$_DFF_P_                                   func FF       input to register             
+13.6       out_im_q[13]$_DFF_P_  out_im_q[6]$_DFF_P_                                  func TT       register to register          
+15.4       out_im_q[13]$_DFF_P_  unit[9].multiply.u_multiply.operand_re_q[9]$_DFF_P_  func TT       clock crossing (max/min delay)
+24.2       out_im_q[14]$_DFF_P_  out_im_q[13]$_DFF_P_                                 func SS       register to register          
==========  ====================  ===================================================  ============  ==============================

paganin_filter (filter-12)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup (12 reported paths)

==========  =====================================  =======================================  ============  ==================
Slack (ps)  Start                                  End                                      Mode, corner  Class             
==========  =====================================  =======================================  ============  ==================
+11.1       advance                                u_table.gen_bank[2].u_bank.u_ram         func SS       input to macro    
+25.5       gen_lane[0].u_lane.out_re[5]$_DFF_P_   out_re[5]                                func SS       register to output
+139.6      lane_first[0]                          first_stage1$_DFFE_PP_                   func TT       input to register 
+150.3      gen_lane[3].u_lane.out_re[10]$_DFF_P_  out_re[58]                               func FF       register to output
+206.7      lane_im[32]                            gen_lane[2].u_lane.im_stage1[0]$_DFF_P_  func FF       input to register 
==========  =====================================  =======================================  ============  ==================

Hold (32 reported paths)

==========  ====================================  ===================================  ============  ====================
Slack (ps)  Start                                 End                                  Mode, corner  Class               
==========  ====================================  ===================================  ============  ====================
+10.0       advance                               u_table.gen_bank[1].u_bank.u_ram     func FF       input to macro      
+14.3       gen_lane[2].u_lane.out_re[7]$_DFF_P_  out_re[39]                           func FF       register to output  
+16.8       u_table.coefficients[2]$_SDFF_PP0_    u_table.coefficients[15]$_SDFF_PP1_  func TT       register to register
+18.8       u_table.coefficients[59]$_SDFF_PP0_   u_table.coefficients[49]$_SDFF_PP0_  func TT       register to register
+19.1       u_table.coefficients[51]$_SDFF_PP0_   u_table.coefficients[50]$_SDFF_PP0_  func TT       register to register
==========  ====================================  ===================================  ============  ====================

uakari_pre (top-44)
~~~~~~~~~~~~~~~~~~~

Setup (43 reported paths)

==========  =============================================  ======================================================  ============  ==============================
Slack (ps)  Start                                          End                                                     Mode, corner  Class                         
==========  =============================================  ======================================================  ============  ==============================
+33.4       m_axis_tready                                  u_output.u_output_gate.u_icg                            func SS       input to clock gate enable    
+53.8       u_output.m_axis_tdata[1]$_DFF_P_               m_axis_tdata[1]                                         func SS       register to output            
+187.2      u_output.m_axis_tdata[63]$_DFF_P_              m_axis_tdata[63]                                        func TT       register to output            
+411.5      u_control.u_apb_slave.write_data[9]$_DFFE_PP_  u_control.u_reg_handshake_core.write_data[9]$_DFFE_PP_  func SS       clock crossing (max/min delay)
+435.4      u_control.u_apb_slave.write_data[3]$_DFFE_PP_  u_control.u_reg_handshake_core.write_data[3]$_DFFE_PP_  func SS       clock crossing (max/min delay)
==========  =============================================  ======================================================  ============  ==============================

Hold (20 reported paths)

==========  ==========================================================================  =====================================================  ============  ====================
Slack (ps)  Start                                                                       End                                                    Mode, corner  Class               
==========  ==========================================================================  =====================================================  ============  ====================
+8.7        u_store.gen_pair[3].u_pair.read_address_q[3]$_DFF_P_                        u_store.gen_pair[3].u_pair.gen_bank[1].u_bank.u_macro  func FF       register to macro   
+9.4        u_store.gen_pair[3].u_pair.read_data[28]$_DFF_P_                            u_store.collected_data[80]$_DFF_P_                     func FF       register to register
+13.9       s_axis_tdata[12]                                                            u_input.gen_entry[2].stored[12]$_DFF_P_                func SS       input to register   
+31.6       u_output.m_axis_tdata[48]$_DFF_P_                                           m_axis_tdata[48]                                       func FF       register to output  
+153.9      u_control.u_reset_distribution.u_apb_reset_sync_pclk.u_sync.stage2$_DFF_P_  scan_out[2]                                            func SS       register to output  
==========  ==========================================================================  =====================================================  ============  ====================

Before and after
----------------

The top against release 1.2.1's (``runs/recovery.rst`` has the whole table, with the scripts that made it):

=====================================  ===========================  ===========================
Figure                                 Release 1.2.1 (contrast-13)  Release 1.3 (top-44)
=====================================  ===========================  ===========================
Hold buffers, share of cell area       8.14%                        0.73%
Buffers of every kind                  34.83%                       11.75%
Cell area (spares included)            5,360.0 um2                  3,961.1 um2
Power of the engine                    253.5 mW                     208.4 mW
Sign-off setup, hold                   +10.5, +5.1 ps               +33.4, +8.7 ps
Flat setup, hold                       +10.5, +5.1 ps               +37.5, +4.3 ps
Insertion, flat, every sink            463.9 to 529.3 ps            468.2 to 526.1 ps
Skew, flat                             65.4 ps                      57.9 ps
Budget windows                         7 of 7                       7 of 7
Store clock leads                      40.2 to 48.1 ps              37.3 to 43.5 ps
Clock pin slew at SS                   175.9 ps                     54.3 ps
SLVT share                             2.44%                        2.82%
IR drop                                2.30%                        2.26%
Placed cells of the top                37,460                       22,906
=====================================  ===========================  ===========================

The project's own checks
------------------------

On the three levels (``make checks``), the partitions' lines with the top's::

    CHECK slvt_share PASS uakari_pre 2.82% (647/22906 cells, limit 32%)
    CHECK hold_buffer_area PASS uakari_pre hold 0.73% (29.0 um2, limit under 4%), all buffers 11.75% (limit 28%)
    CHECK utilization PASS uakari_pre channels 10.008 to 10.008 um over 4 channels (limit 12 um), utilization 62.44% (no target)
    CHECK spare_cells PASS uakari_pre 31 groups, 72.3 um2 (1.83%), farthest register 41.7 um (limit 60 um), 0 beyond
    CHECK gds_cells PASS 280 cells: 270 compared with every source copy, 9 from the DEF, 1 empty as allowed, 0 faults
    CHECK clock_insertion PASS insertion max 526.1 ps (cap 595), skew 57.9 ps (limit 100), 7 of 7 budget windows met
    CHECK store_lead PASS leads 37.3 to 43.5 ps over 8 of 8 pairs (window 35 to 50 ps)
    CHECK flat_timing PASS setup WNS 37.5 ps, hold WNS 4.3 ps over 4 runs, 0 negative figures
    CHECK clock_slew PASS highest 54.3 ps against 60 ps (uakari_pre func slow), 0 pins over

The partitions: SLVT 12.33% and 7.92%, hold buffers 0.81% and 4.64%, utilization 55.76% and 52.52%, GDS merge 0
faults each. The four flat checks on sign-off's own files gave the same figures. The scan flush passed on every
chain in the four-state simulation and in Verilator, the top's chains 0 and 1 through their lock-up latches, and
the reset X check passed on each level.

Not run or open
---------------

* The store and coefficient macros have typical-only views, so the figures that rest on them are estimates.
* Sign-off's ``clock_skew_ns`` reads 97.8 ps on top-44 (48.2 ps on contrast-13), since it spans the lock-up
  latches, whose clock pins it reads 40 to 58 ps after their launching flops on the same leaf nets. Over the top's
  flops and macros it reads 50.9 ps; the cause of the latches' reading was not traced.
* The lane's outputs keep the 4 fF load and read 10.9 ps worse inside the lane than flat at FF.
* CI ran from a clean clone of c6af754 (18 of 18 steps in 895 s), not of the release commit, whose later changes
  touch records, documents and the rows of ``runs/signoff.csv``, which CI does not read. A later CI run on these
  records stopped after 42 s with "No space left on device": the machine's disk had been filled by the build folders
  of earlier trial and release runs. Once those were removed, ``.ci/run`` from a clean clone of 46e58df (which adds
  only a line printing the free space under ``build/``), with an empty HOME and no environment but PATH, passed 18
  of 18 steps in 822 s.
