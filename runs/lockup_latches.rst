Lock-up latches' clock arrival on top-44
========================================

The top's two ``clk`` scan chains pass between clock branches through 12 lock-up latches (``scan_lockup_C_N``, DLLx1,
chain C), each clocked by the leaf net of the flop that launches into it. On release 1.3's top (top-44) sign-off reports
``clock_skew_ns`` = 97.8 ps, while the flat insertion check gives 57.9 ps over every flop and macro clock pin. This
record traces the difference to the latches' clock pins and says what the insertion check and the specification now do
with them.

Inputs and runs
---------------

Another make rebuilt ``build/uakari_pre`` and both partitions several times during this work, so the runs below read a
copy of the final files of all three levels, compared byte for byte with their sources after copying. The copy's top DEF
is byte for byte sign-off's own copy of top-44's DEF (``build/signoff_uakari_pre/layout/final.def``), and sign-off's SS
extraction of the top equals the flow's ``final.spef`` but for its date line, so the figures below hold for both
extractions. Sign-off itself was not run again: its report and timing logs from the release run
(``build/signoff_uakari_pre``) were read.

::

    make lockup-trace BUILD=<copy> CHECK_JOBS=4 CHECK_DEF_uakari_pre=<copy>/uakari_pre/final.def \
        CHECK_SPEF_uakari_pre=<copy>/uakari_pre/final.spef
    SS: 12 latches open 34.5 to 57.7 ps after their launching flops
    FF: 12 latches open 10.2 to 14.2 ps after their launching flops

    make check-clock-insertion CHECK_NETLIST_LEVEL=<copy>/LEVEL/final.v CHECK_SPEF_LEVEL=<copy>/LEVEL/final.spef
    CHECK clock_insertion PASS insertion max 526.1 ps (cap 595), skew 57.9 ps (limit 100), 7 of 7 budget windows
    met, ...; 12 lock-up latches apart, opening 522.5 to 569.9 ps, 34.5 to 57.7 ps after their launching flops

The same check on sign-off's SS files of the three levels prints the same line. Given the metal-only change's top
through the same variables (``build/uakari_pre_clamped`` as it stood at 00:13), it passes at 526.3 ps and 58.0 ps with
the same 12 latches, opening 522.6 to 570.0 ps. The trace (``lockup_trace.py`` and ``.tcl``) reads the top's DEF and
SPEF in OpenROAD with the partitions as their Liberty views, at SS and FF in both modes, four sessions of one thread
side by side (35 s). Its arrivals at the latches and their flops equal the flat insertion check's to 0.1 ps. All
arrivals below are nominal (derates off), in ps from the engine pin's arrival of the same edge, and all distances in um.

How sign-off forms its figure
-----------------------------

Sign-off's timing step takes every register clock pin of ``clk``, leaving the macros out, at the edge of its clock to
output arc, which for a DLLx1 (transparent while CLK is low) is the falling edge. Its latency is the midpoint of the
derated early and late arrivals, counted from that edge of the clock, and ``clock_skew_ns`` is the largest less the
smallest at SS in the functional mode. Its log (``timing/func/SS/sta.tsv``) gives the two ends::

    sink	clk	scan_lockup_1_4/CLK	0.562810
    sink	clk	u_write.gen_lane[2].hold[19]$_DFF_P_/CLK	0.465025

so 562.8 − 465.0 = 97.8 ps, and the latest pin is a latch's opening edge. Over the same sinks without the 12 latches the
latest is ``u_store.collected_data[66]`` at 515.9 ps and the figure would be 50.9 ps. Its FF log gives 37.4 ps with the
latches and 33.9 ps without them, and its shift-mode logs give the same figures as the functional ones.
``scan_lockup_1_4``'s launching flop ``u_store.gen_pair[6].u_pair.advance_q`` reads 504.7 ps in the same log, 58.1 ps
before the latch. Sign-off's midpoint sits below the insertion check's late arrival (504.7 against 512.1 ps for that
flop) because its early arrival uses the kit's lower pin capacitances as well as the 0.95 derate. The figure has no bar
in the top's limits.

Cause
-----

Every latch stands next to its launching flop, 0.2 to 2.9 um apart, on the same leaf net and 1.1 to 11.6 um from the
net's driver, and its clock pin sees the rising edge within 0.1 ps of the flop's. Place and wire add nothing. What
differs is the edge: the latch opens on the falling edge, and at SS nearly every stage of the top's tree (15 to 17
stages, none inverting) passes a fall more slowly than a rise. The BUFx4 pads that bring each tap and branch to its aim
cost most, 5.1 to 7.1 ps a stage in the RVT flavour, 2.3 to 4.7 ps in LVT and 2.0 to 3.2 ps in SLVT, against −0.2 to 3.5
ps for the BUFx6f to BUFx24 stages and −0.9 to 1.2 ps for a clock gate. The falling edge therefore lands 34.5 to 57.7 ps
after the rising edge at SS, most where a branch carries many RVT pads (``scan_lockup_0_3`` and ``scan_lockup_1_4`` have
eight BUFx4 stages), and 10.2 to 14.2 ps after it at FF, where the stages are nearly even. Every leaf of the tree sees
such a lag, but only the latches are measured on the falling edge, so sign-off's figure puts the tree's rise and fall
difference on top of its balance.

The latches' places do not cause the difference, so this record lists no place fix for the next full layout.

Where the fall falls behind
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fall minus rise at each latch pin, shared out over the stages above it (SS, func):

===============  ======  ============  ========  ================  ===========  ========  ========  ========
Latch            Stages  BUFx4 stages  By BUFx4  By other buffers  By the gate  By wires  SS total  FF total
===============  ======  ============  ========  ================  ===========  ========  ========  ========
scan_lockup_0_0  17      6             25.2      18.3              0.8          -1.3      43.0      10.7
scan_lockup_0_1  16      6             32.1      17.3              1.2          -1.3      49.4      11.7
scan_lockup_0_2  16      5             27.1      18.1              0.0          -1.2      44.1      10.8
scan_lockup_0_3  17      8             41.4      16.2              -            -1.2      56.4      12.6
scan_lockup_0_4  17      5             18.8      16.6              0.4          -1.3      34.5      10.2
scan_lockup_0_5  16      5             22.6      15.8              -0.9         -1.3      36.2      10.7
scan_lockup_1_0  15      6             27.1      17.0              -            -1.3      42.8      11.2
scan_lockup_1_1  17      5             20.9      17.7              1.2          -1.3      38.5      10.4
scan_lockup_1_2  17      7             36.7      16.3              -            -1.2      51.8      12.0
scan_lockup_1_3  15      5             23.8      20.8              -            -1.5      43.1      12.8
scan_lockup_1_4  17      8             41.4      17.5              -            -1.3      57.7      13.3
scan_lockup_1_5  15      4             23.4      22.9              -            -1.5      44.9      14.2
===============  ======  ============  ========  ================  ===========  ========  ========  ========

Stage by stage for ``scan_lockup_1_4``, the latest latch (cell delays of the rise and the fall, and the fall's lag after
each stage):

=================================  =========  ===========  ======  ===========  ======
Stage                              Cell       SS r / f     SS lag  FF r / f     FF lag
=================================  =========  ===========  ======  ===========  ======
clk_root                           BUFx16f_L  24.3 / 25.8  0.6     13.5 / 13.8  0.1
clk_pad_trunk_0                    BUFx4_L    32.2 / 36.5  4.8     19.7 / 21.6  2.0
clk_pad_trunk_1                    BUFx4_R    35.1 / 41.7  11.4    18.6 / 19.7  3.2
clk_riser                          BUFx24_L   30.0 / 33.6  14.9    16.8 / 17.3  3.6
clk_relay_east_1                   BUFx16f_L  25.5 / 28.2  17.6    15.0 / 16.2  4.8
clk_east                           BUFx16f_L  25.9 / 27.9  19.6    14.9 / 15.6  5.4
clk_east_1                         BUFx16f_L  30.1 / 31.6  21.0    16.7 / 17.4  6.1
clk_tap_pair_6                     BUFx12f_L  24.8 / 26.1  22.2    13.5 / 14.5  7.0
clk_pad_registers_pair_6_0         BUFx4_SL   22.7 / 24.8  24.3    13.8 / 13.7  7.0
clk_pad_registers_pair_6_1         BUFx4_SL   20.7 / 23.9  27.5    13.2 / 13.4  7.1
clk_pad_registers_pair_6_2         BUFx4_L    24.1 / 28.7  32.1    14.2 / 14.8  7.7
clk_pad_registers_pair_6_3         BUFx4_R    30.8 / 37.8  39.1    16.1 / 17.3  8.8
clk_pad_registers_pair_6_4         BUFx4_R    31.7 / 38.6  46.1    16.3 / 17.4  9.9
clk_pad_registers_pair_6_5         BUFx4_R    35.6 / 42.3  52.8    18.4 / 19.4  10.9
clk_registers_pair_6               BUFx12f_L  20.6 / 22.5  54.7    11.1 / 11.3  11.2
clk_relay_registers_pair_6_1_1     BUFx12f_L  21.1 / 22.3  55.8    11.6 / 12.1  11.7
clkbuf_0_clk_registers_pair_6_net  BUFx12f_L  24.8 / 26.9  57.7    14.1 / 15.8  13.3
=================================  =========  ===========  ======  ===========  ======

The trace's own output (``lockup_trace.rst``) shares the lag out by cell for every latch.

Trace per latch
---------------

Distances are Manhattan, between pin centres, from the leaf driver's output and from the latch to its flop. The gap is
the latch's opening (fall) less the flop's rise, the rise gap the latch's rise less the flop's, and FF capture the
capturing flop's rise less the launching flop's at FF.

===============  =========  =======  =======  ==========  ======  ===========  =======  ==========  ======  ==========
Latch            To driver  To flop  SS flop  SS opening  SS gap  SS rise gap  FF flop  FF opening  FF gap  FF capture
===============  =========  =======  =======  ==========  ======  ===========  =======  ==========  ======  ==========
scan_lockup_0_0  2.44       2.85     507.7    550.6       43.0    0.0          307.1    317.8       10.7    3.8
scan_lockup_0_1  5.93       0.36     484.3    533.7       49.4    0.0          290.3    302.0       11.7    23.9
scan_lockup_0_2  7.89       0.48     478.5    522.5       44.0    0.0          287.6    298.4       10.8    24.8
scan_lockup_0_3  6.15       0.92     513.5    569.9       56.4    0.0          304.1    316.7       12.6    6.2
scan_lockup_0_4  3.99       0.20     521.8    556.3       34.5    0.0          313.9    324.1       10.2    2.5
scan_lockup_0_5  4.11       1.80     516.6    552.9       36.3    0.0          306.6    317.4       10.7    -9.1
scan_lockup_1_0  4.78       0.97     487.5    530.3       42.8    0.0          292.7    303.9       11.2    16.9
scan_lockup_1_1  11.28      1.29     508.1    546.6       38.4    -0.1         305.6    315.9       10.4    2.8
scan_lockup_1_2  4.42       0.59     515.1    566.9       51.8    0.0          302.0    314.0       12.0    10.0
scan_lockup_1_3  1.54       0.76     485.1    528.2       43.1    0.0          292.9    305.7       12.8    14.0
scan_lockup_1_4  11.55      0.88     512.1    569.8       57.7    0.0          305.8    319.1       13.3    1.9
scan_lockup_1_5  1.09       2.46     488.4    533.2       44.9    0.0          296.0    310.2       14.2    9.8
===============  =========  =======  =======  ==========  ======  ===========  =======  ==========  ======  ==========

The tables below, taken from the trace's records, give for each latch and its launching flop the pin's distance to the
leaf driver, the routed path from the driver's pin (length by layer and vias, from the DEF), and the arrival and slew of
both edges in the functional mode.

scan_lockup_0_0
~~~~~~~~~~~~~~~

Chain 0, launched by ``u_store.gen_pair[0].u_pair.read_address_q[5]$_DFF_P_``. Leaf net ``clknet_0__08320_`` (11 sinks),
driven by ``clkbuf_0__08320_`` (BUFx12f_ASAP7_75t_L).

=========  =========  ==================================  =============  =============  =============  =============
Pin        To driver  Route from driver                   SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  ==================================  =============  =============  =============  =============
latch CLK  2.44       M2 0.03, M3 1.35, M4 0.90 (6 vias)  507.7 / 550.6  22.8 / 19.5    307.1 / 317.8  12.7 / 11.6
flop CLK   0.88       M2 0.03, M3 0.27, M4 0.83 (6 vias)  507.7 / 550.6  22.8 / 19.5    307.1 / 317.8  12.7 / 11.6
=========  =========  ==================================  =============  =============  =============  =============

scan_lockup_0_1
~~~~~~~~~~~~~~~

Chain 0, launched by ``u_feed.lane_re[1]$_DFF_P_``. Leaf net ``clknet_0__08283_`` (33 sinks), driven by
``clkbuf_0__08283_`` (BUFx12f_ASAP7_75t_L).

=========  =========  ==================================  =============  =============  =============  =============
Pin        To driver  Route from driver                   SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  ==================================  =============  =============  =============  =============
latch CLK  5.93       M2 1.94, M3 0.49, M4 3.92 (8 vias)  484.3 / 533.7  29.1 / 24.4    290.2 / 302.0  17.9 / 16.4
flop CLK   6.29       M2 2.31, M3 0.49, M4 3.92 (8 vias)  484.3 / 533.8  29.1 / 24.4    290.3 / 302.0  17.9 / 16.4
=========  =========  ==================================  =============  =============  =============  =============

scan_lockup_0_2
~~~~~~~~~~~~~~~

Chain 0, launched by ``u_input.stage1_re[63]$_DFF_P_``. Leaf net ``clknet_leaf_4__08286_`` (16 sinks), driven by
``clkbuf_leaf_4__08286_`` (BUFx12f_ASAP7_75t_L).

=========  =========  ==================================  =============  =============  =============  =============
Pin        To driver  Route from driver                   SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  ==================================  =============  =============  =============  =============
latch CLK  7.89       M2 0.17, M3 2.77, M4 4.90 (6 vias)  478.4 / 522.5  19.0 / 16.5    287.6 / 298.4  11.8 / 11.0
flop CLK   7.94       M2 0.12, M3 3.04, M4 4.90 (6 vias)  478.5 / 522.5  19.0 / 16.5    287.6 / 298.4  11.8 / 11.1
=========  =========  ==================================  =============  =============  =============  =============

scan_lockup_0_3
~~~~~~~~~~~~~~~

Chain 0, launched by ``u_shift.overflow_q[2]$_SDFFE_PP0P_``. Leaf net ``clknet_leaf_4_clk_registers_pair_2_net`` (9
sinks), driven by ``clkbuf_leaf_4_clk_registers_pair_2_net`` (BUFx6f_ASAP7_75t_L).

=========  =========  ==================================  =============  =============  =============  =============
Pin        To driver  Route from driver                   SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  ==================================  =============  =============  =============  =============
latch CLK  6.15       M2 1.41, M3 1.58, M4 3.20 (6 vias)  513.4 / 569.9  19.6 / 16.6    304.1 / 316.7  10.7 / 10.0
flop CLK   7.07       M2 2.06, M3 1.85, M4 3.20 (8 vias)  513.5 / 569.9  19.6 / 16.6    304.1 / 316.7  10.7 / 10.0
=========  =========  ==================================  =============  =============  =============  =============

scan_lockup_0_4
~~~~~~~~~~~~~~~

Chain 0, launched by ``u_store.collected_data[35]$_DFF_P_``. Leaf net ``clknet_leaf_7__08291_`` (11 sinks), driven by
``clkbuf_leaf_7__08291_`` (BUFx6f_ASAP7_75t_L).

=========  =========  ==============================================================  =============  =============  =============  =============
Pin        To driver  Route from driver                                               SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  ==============================================================  =============  =============  =============  =============
latch CLK  3.99       M2 0.26, M3 0.08, M4 0.10, M5 0.13, M6 2.38, M7 2.82 (12 vias)  521.8 / 556.3  32.4 / 26.3    313.9 / 324.1  17.4 / 16.0
flop CLK   4.18       M2 0.04, M3 0.08, M4 0.10, M5 0.13, M6 2.38, M7 2.82 (12 vias)  521.8 / 556.3  32.4 / 26.3    313.9 / 324.1  17.4 / 16.0
=========  =========  ==============================================================  =============  =============  =============  =============

scan_lockup_0_5
~~~~~~~~~~~~~~~

Chain 0, launched by ``u_shift.out_data[100]$_DFF_P_``. Leaf net ``clknet_leaf_0__08284_`` (16 sinks), driven by
``clkbuf_leaf_0__08284_`` (BUFx6f_ASAP7_75t_L).

=========  =========  =========================  =============  =============  =============  =============
Pin        To driver  Route from driver          SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  =========================  =============  =============  =============  =============
latch CLK  4.11       M2 2.03, M3 3.98 (6 vias)  516.6 / 552.9  24.4 / 20.6    306.7 / 317.4  14.1 / 13.2
flop CLK   3.76       M2 1.28, M3 2.90 (6 vias)  516.6 / 552.8  24.4 / 20.6    306.6 / 317.3  14.1 / 13.2
=========  =========  =========================  =============  =============  =============  =============

scan_lockup_1_0
~~~~~~~~~~~~~~~

Chain 1, launched by ``u_write.gen_lane[2].point_count[0]$_SDFFE_PP0P_``. Leaf net
``clknet_leaf_2_clk_registers_u_filter_net`` (13 sinks), driven by ``clkbuf_leaf_2_clk_registers_u_filter_net``
(BUFx4_ASAP7_75t_L).

=========  =========  ==========================  =============  =============  =============  =============
Pin        To driver  Route from driver           SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  ==========================  =============  =============  =============  =============
latch CLK  4.78       M2 3.68, M3 5.04 (10 vias)  487.5 / 530.3  34.0 / 29.6    292.7 / 303.9  18.9 / 17.7
flop CLK   5.21       M2 4.38, M3 5.31 (10 vias)  487.5 / 530.3  34.0 / 29.6    292.7 / 303.9  19.0 / 17.7
=========  =========  ==========================  =============  =============  =============  =============

scan_lockup_1_1
~~~~~~~~~~~~~~~

Chain 1, launched by ``u_store.write_data_q[44]$_DFF_P_``. Leaf net ``clknet_leaf_8__08341_`` (5 sinks), driven by
``clkbuf_leaf_8__08341_`` (BUFx12f_ASAP7_75t_L).

=========  =========  ==============================================================  =============  =============  =============  =============
Pin        To driver  Route from driver                                               SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  ==============================================================  =============  =============  =============  =============
latch CLK  11.28      M2 0.03, M3 0.12, M4 0.37, M5 1.02, M6 4.08, M7 5.70 (12 vias)  508.1 / 546.6  23.1 / 19.9    305.5 / 315.9  13.5 / 12.7
flop CLK   12.57      M2 0.03, M3 0.66, M4 1.10, M5 1.02, M6 4.08, M7 5.70 (12 vias)  508.1 / 546.6  23.1 / 20.0    305.6 / 316.0  13.6 / 12.8
=========  =========  ==============================================================  =============  =============  =============  =============

scan_lockup_1_2
~~~~~~~~~~~~~~~

Chain 1, launched by ``u_control.u_reg_file.coef_wdata[51]$_DFFE_PP_``. Leaf net
``clknet_leaf_6_clk_registers_pair_4_net`` (13 sinks), driven by ``clkbuf_leaf_6_clk_registers_pair_4_net``
(BUFx6f_ASAP7_75t_L).

=========  =========  ==================================  =============  =============  =============  =============
Pin        To driver  Route from driver                   SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  ==================================  =============  =============  =============  =============
latch CLK  4.42       M2 0.75, M3 2.57, M4 1.12 (8 vias)  515.0 / 566.9  26.5 / 21.9    302.0 / 314.0  14.4 / 13.3
flop CLK   5.01       M2 1.05, M3 2.84, M4 1.12 (8 vias)  515.1 / 566.9  26.5 / 21.9    302.0 / 314.0  14.5 / 13.3
=========  =========  ==================================  =============  =============  =============  =============

scan_lockup_1_3
~~~~~~~~~~~~~~~

Chain 1, launched by ``u_control.u_reg_handshake_core.address[1]$_DFFE_PP_``. Leaf net
``clknet_leaf_3_clk_registers_u_lane2_net`` (6 sinks), driven by ``clkbuf_leaf_3_clk_registers_u_lane2_net``
(BUFx4_ASAP7_75t_L).

=========  =========  =========================  =============  =============  =============  =============
Pin        To driver  Route from driver          SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  =========================  =============  =============  =============  =============
latch CLK  1.54       M2 0.43, M3 0.90 (4 vias)  485.1 / 528.2  19.9 / 18.8    292.9 / 305.7  10.6 / 10.2
flop CLK   0.83       M2 0.91, M3 0.63 (4 vias)  485.1 / 528.2  19.9 / 18.8    292.9 / 305.7  10.6 / 10.2
=========  =========  =========================  =============  =============  =============  =============

scan_lockup_1_4
~~~~~~~~~~~~~~~

Chain 1, launched by ``u_store.gen_pair[6].u_pair.advance_q$_DFF_P_``. Leaf net ``clknet_0_clk_registers_pair_6_net`` (5
sinks), driven by ``clkbuf_0_clk_registers_pair_6_net`` (BUFx12f_ASAP7_75t_L).

=========  =========  ============================================  =============  =============  =============  =============
Pin        To driver  Route from driver                             SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  ============================================  =============  =============  =============  =============
latch CLK  11.55      M2 0.03, M3 0.04, M4 0.73, M5 11.18 (8 vias)  512.1 / 569.8  17.7 / 16.3    305.8 / 319.1  10.8 / 10.6
flop CLK   11.47      M2 0.04, M3 0.16, M4 0.11, M5 11.18 (8 vias)  512.1 / 569.8  17.7 / 16.2    305.8 / 319.1  10.8 / 10.6
=========  =========  ============================================  =============  =============  =============  =============

scan_lockup_1_5
~~~~~~~~~~~~~~~

Chain 1, launched by ``u_sequencer.lane_round_even[3]$_SDFF_PP0_``. Leaf net ``clknet_leaf_3_clk_registers_u_lane3_net``
(4 sinks), driven by ``clkbuf_leaf_3_clk_registers_u_lane3_net`` (BUFx6f_ASAP7_75t_L).

=========  =========  ==================================  =============  =============  =============  =============
Pin        To driver  Route from driver                   SS r / f       SS slew r / f  FF r / f       FF slew r / f
=========  =========  ==================================  =============  =============  =============  =============
latch CLK  1.09       M2 0.14, M3 0.71, M4 0.32 (6 vias)  488.3 / 533.2  11.2 / 10.4    296.0 / 310.2  6.2 / 6.0
flop CLK   2.47       M3 0.20, M4 2.05 (8 vias)           488.4 / 533.2  11.2 / 10.4    296.0 / 310.2  6.2 / 6.0
=========  =========  ==================================  =============  =============  =============  =============

Insertion table
---------------

The insertion check keeps its sinks, windows and verdict, and adds the latches after the other groups. Before and after
on top-44 at SS:

.. list-table::
   :header-rows: 1

   * - Row of the insertion table
     - Before
     - After
   * - ``all sinks`` (22,913 flop and macro clock pins)
     - 468.2 to 526.1, skew 57.9
     - 468.2 to 526.1, skew 57.9
   * - ``lock-up latches, opening edge`` (12)
     - not shown
     - 522.5 to 569.9, spread 47.4
   * - Lock-up latches against their launching flops
     - not shown
     - one row each, 34.5 to 57.7 ps after the flop
   * - Result line
     - PASS, 7 of 7 windows
     - PASS, 7 of 7 windows, latches apart

The check now also fails when a latch of the clock has no single launching flop among the clock's sinks, since its row
could not be made. ``make checks-selftest`` holds it to that on a synthetic design with a latch fed from the input port
(``make_synthetic.py --lockup-latch port``)::

    failed as it must: CHECK clock_insertion FAIL insertion max 506.3 ps (cap 595), skew 36.3 ps (limit 100),
    7 of 7 budget windows met, ...; lock-up latch scan_lockup_0_0/CLK: no single launching flop among the clock's sinks

With the latch launched by a flop (``--lockup-latch flop``) the same design passes and reads the latch 26.0 ps after its
flop at SS, over 18 BUFx2 stages.

Shift mode
----------

In the shift mode the falling arrivals at these pins differ from the functional ones by at most 0.12 ps at SS and 0.10
ps at FF, and the rising ones, where the shift mode has them, by 0.00 ps. Six latches (``scan_lockup_0_0``, ``0_1``,
``0_2``, ``0_4``, ``0_5`` and ``1_1``) hang below a clock gate, and there the trace finds no rising arrival in the shift
mode. The kit's ICGx4 view has two conditional falling arcs and an unconditional arc, and once ``scan_en`` is held at 1
the timer takes the satisfied condition and disables the unconditional arc, which alone passes a rise. Sign-off reads
its own copy of the sequential views, in which the condition that holds in the shift mode, (ENA) + (!ENA * SE), is taken
off, and gives the same skew in both modes.

Noted for the next full layout
------------------------------

- Five latches stand where the routed tree no longer asks for one. The chains are stitched on arrivals estimated from
  placement once the tree is built, and on top-44 the capturing flop's rise comes 3.8, 2.5, 2.8 and 1.9 ps after the
  launching flop's at FF for ``scan_lockup_0_0``, ``0_4``, ``1_1`` and ``1_4``, and 9.1 ps before it for ``0_5``, all
  within the 5 ps shift hold margin. In the shift mode such a latch only moves the hop by half a period, but
  ``scan_lockup_1_4`` is the pin that sets sign-off's figure. The next full layout could judge the hops again on the
  routed arrivals before it keeps a latch. This was not tried.
- The fall lags the rise by 35 to 58 ps at SS at every leaf, so the clock's high phase at the sinks is longer than at
  the engine pin by the same amount (454.5 ps at the pin in the functional mode).

What failed or went unchecked
-----------------------------

- The project's own shift-mode sessions (``flat_timing`` and ``clock_slew``) read the kit's clock gate views as they
  are. This record did not check whether they lose the rising clock behind the gates as the trace does.
- ``make checks-selftest`` passes 11 of its 13 cases in the working tree. The two ``spare_cells`` cases stop with "no
  NETS section", because ``spare_cells.py`` now reads the DEF's nets to count a spare in use, and ``make_bad_inputs.py``
  writes none. They fail the same way without the changes of this record (10 of 12 pass), and with the check scripts as
  they stood before the spare-cell change all 13 pass. ``make checks-synthetic`` passes 16 of 16.
- Sign-off was not run again, and its figure with the latches left out (50.9 ps) is taken from its log, not from a run.