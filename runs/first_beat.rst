First-beat admission and the top laid out again (release 1.5)
=============================================================

The input stage took the next tile's first beat while the engine was still busy with a short tile. The interface
says that once a tile's last beat is taken, ``s_axis_tready`` stays low until the engine is idle again after pass
4's drain, and that a first beat is taken only with CTRL.RUN set. Release 1.4 broke both rules at its ports, while
every output beat still matched the model.

Cause and fix
-------------

``input_stage.sv`` reopened ``s_axis_tready`` after a beat marked last when ``run && idle`` held. ``idle`` is
``pass == 0`` in the sequencer, and it falls two cycles after a tile's first push (``fifo_count``, then
``tile_waiting``, then ``pass``), and not at all while the engine's enable is held low by a full output buffer. A
last beat pushed inside that window found the engine still idle:

* a tile whose first beat carries ``tlast`` let the next tile's first beat in on the next cycle, and that tile's
  beats filled the FIFO while the first tile ran its four passes;
* with RUN cleared during such a tile, the next tile was taken and processed anyway, BUSY read 1 after the short
  tile's output had left, and a PIXEL_CEILING write got PSLVERR;
* with the sink holding the previous tile's last beats, the engine read idle with its enable low, and a short tile
  offered then let the next first beat in too.

The fix (``eco/first_beat/rtl.patch``) admits a first beat only with RUN set, the sequencer idle, the FIFO empty and
no beat being pushed in the same cycle. Beats leave the FIFO only in pass 1, so the FIFO cannot empty while the
sequencer is still idle, and once the sequencer leaves idle it stays busy until pass 4's drain ends. Every path that
admits a first beat (no beat taken, a dropping beat with ``tlast``, a beat marked last) goes through the same term.
The bench's new run ``first_beat`` (``runs/bench_first_beat.rst``) fails on release 1.4 and passes on the fix.

ECO or a new layout
-------------------

The change was made as a new layout of the patched sources, not as a second metal-only change on release 1.4's
ECO'd top (clamped-7), for three reasons:

* clamped-7 had already used two of the band's spare groups and left 608 registers farther than 60 um from a
  complete unused group (``signoff/pending`` of release 1.4); the input stage lies in the band, so a second change
  there would have taken more of the same groups;
* the top's own scripts rebuild a top from synthesis to GDS in about ten minutes, and they closed top-44 with
  margin, so a new layout could be judged whole before its sign-off;
* a new layout carries CLAMPED in its logic as well, so release 1.5 needs neither ECO nor ``[frozen]`` table.

Release 1.5 is therefore release 1.3's sources with ``eco/clamped/rtl.patch``, ``eco/clamped/bench.patch``,
``eco/first_beat/rtl.patch`` and ``eco/first_beat/bench.patch``, applied by make in that order to a copy in
``build/uakari_pre_1_5/src`` (``eco/release_1_5.mk``), synthesized with the same constraints and partition views,
and laid out by ``flow/uakari_pre``'s scripts beside lane-13 and filter-12, which do not change. Its configuration
``signoff/uakari_pre_1_5.toml`` has the top's limits and release 1.3's goals, written before the first layout. The
CLAMPED ECO's stage and its configuration stay in ``eco/clamped/`` and ``signoff/uakari_pre_clamped.toml``, outside
the build; they run at commit 9ba3048.

Runs
----

top-45, the first layout, closed at the flow's last report with +17.6 ps of setup and +1.7 ps of hold, every clock
budget window met and the spare cover back (farthest register 43.1 um from a complete group). The own clock-path
slew check failed it::

    CHECK clock_slew FAIL highest 70.4 ps against 60 ps (uakari_pre func slow), 12 pins over

The twelve pins sit on four nets of the tree builder's trees. On the extracted wires:

==========================================  =====  ==============  ==============  ============
Net                                         Loads  Farthest load   Driver output   Slowest load
==========================================  =====  ==============  ==============  ============
``clknet_3_0__f_clk_registers_u_lane2_net``  5     83 um (M6)      53.8 ps         70.5 ps
``clknet_0_clk_gates_u_lane3_net``           1     116 um (M6)     29.1 ps         64.7 ps
``clknet_leaf_0_clk_gates_u_lane2_net``      2     86 um           32.0 ps         62.2 ps
``clknet_0__08278_``                         1     96 um           32.2 ps         59.2 ps
==========================================  =====  ==============  ==============  ============

The builder had aimed at 45 ps and its own estimates read 44 to 53 ps on these nets at the clock stage, so its
estimate of a long wire falls short of the routed one by up to 40%. The first net also spreads its loads 150 um
along the band on both sides of its driver. Distance alone does not pick them out: other tree nets of 90 to 122 um
read 38 to 48 ps.

The fix is a step in the top's ECO stage (``flow/uakari_pre/eco.tcl``), which reads the extracted wires: a clock
load over 52 ps at SS, where the wire adds at least 10 ps to the driver's output slew, goes behind a BUFx12f relay
halfway from the driver, one relay for the loads on each side, before the pad trims that take back the relays'
delay. A first trial without the wire condition also relayed two nets behind slow drivers (a store pair's register
gate at 49.8 ps on its own output), which gained nothing there and took store pair 0's macro pins to 476.2 to
477.0 ps, 2 ps past their window. With the condition, top-46 has five relays on the four nets::

    relay clk_relay_slew_1 on clknet_leaf_0_clk_gates_u_lane2_net: 1 loads to the west
    relay clk_relay_slew_2 on clknet_3_0__f_clk_registers_u_lane2_net: 1 loads to the west
    relay clk_relay_slew_3 on clknet_3_0__f_clk_registers_u_lane2_net: 2 loads to the east
    relay clk_relay_slew_4 on clknet_0_clk_gates_u_lane3_net: 1 loads to the west
    relay clk_relay_slew_5 on clknet_0__08278_: 1 loads to the west
    CHECK clock_slew PASS highest 55.1 ps against 60 ps (uakari_pre func slow), 0 pins over

The same step runs on release 1.3's top when that is built from this commit, so top-44 is rebuilt from its own
commit.

Sign-off of top-46 (whole run with ``--record``)::

    SIGNOFF PASS uakari_pre_1_5: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=4004.1 ... power_mw=208.8 period_ns=0.909 setup_slack_ns=0.02384 hold_slack_ns=0.00448

That run's bench ran before the bench patch landed, so it did not include ``first_beat``; the release run's does.
The mutants kept release 1.3's survivors 1, 97, 102 and 103.

Before and after
----------------

=====================================  ==================  ==================  ==================
Figure                                 top-44 (1.3)        clamped-7 (1.4)     top-46 (1.5)
=====================================  ==================  ==================  ==================
Sign-off setup / hold slack            +33.4 / +8.7 ps     +33.0 / +8.7 ps     +23.8 / +4.5 ps
Flat setup / hold WNS                  +37.5 / +4.3 ps     +37.5 / +4.6 ps     +27.6 / +4.5 ps
Cell area (spares included)            3,961.1 um2         3,961.1 um2         4,004.1 um2
Placed cells                           22,906              22,906              23,263
Hold buffers / all buffers             0.73% / 11.75%      as top-44           1.05% / 12.48%
SLVT share                             2.82%               as top-44           3.05%
Power / IR drop                        208.4 mW / 2.26%    208.4 mW / 2.26%    208.8 mW / 2.26%
Highest clock-path slew at SS          54.3 ps             as top-44           55.1 ps
Insertion over every sink, flat, SS    468.2 to 526.1 ps   468.8 to 526.9 ps   466.7 to 520.2 ps
Skew over every sink                   57.9 ps             58.1 ps             53.5 ps
Store clock lead                       37.3 to 43.5 ps     as top-44           38.8 to 41.8 ps
Lock-up latches                        12                  12                  9
Farthest register from a spare group   41.7 um             91.0 um (608 past)  43.1 um (0 past)
=====================================  ==================  ==================  ==================

The setup and hold slack are lower than top-44's and inside release 1.3's goals (at least +5.0 and +3.0 ps). The
figures of top-46 come from its own checks (``make checks-uakari_pre_1_5``, 17 passed, 0 failed) on the flow's
extraction; top-44's and clamped-7's are those of ``runs/release_1_3.rst`` and ``runs/release_1_4.rst``.

Not checked here: the own checks on sign-off's extraction and the scan flush of the partitions ran in the release run
(``runs/release_1_5.rst``), not in this one; the equivalence tool was not run on top-46.
