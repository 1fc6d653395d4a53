Release 1.3: recovery of the top's area and power
=================================================

Release 1.3 lays out the top again to take back area and power that release 1.2.1's ECO'd top spends on buffers,
while keeping its function and its sign-off. This record starts from the baseline, which is release 1.2.1's top
(layout contrast-13, commit a37b918), measured on a frozen copy of the folders its sign-off ran on: ``build/uakari_pre_contrast``
(final DEF, netlist and SPEF), ``build/signoff_uakari_pre_contrast`` (the top's sign-off run) and the two
partitions' folders and sign-off runs beside them. Every table below was made by a script in
``scripts/recovery/``, which takes the layout folder as its argument, so the same commands measure each trial
layout of release 1.3.

Goals
-----

The job's goals were written into the top's configuration before the first trial layout, in commit b19bb6d: the
``[[goal]]`` entries of ``signoff/uakari_pre.toml`` and the top's bars of the hold-buffer check in
``scripts/checks/checks.mk``.

================================  ==================  ==================
Figure                            Release 1.2.1       Release 1.3 goal
================================  ==================  ==================
Hold buffers, share of cell area  8.14% (436.3 um2)   at most 4.0%
Buffers of every kind             34.83%              at most 28%
cell_area_um2 (spares included)   5,360.0             at most 5,000
power_mw                          253.5               at most 248
Setup slack at sign-off           +10.5 ps            at least +5.0 ps
Hold slack at sign-off            +5.1 ps             at least +3.0 ps
================================  ==================  ==================

Taken against the baseline below, the goals ask for the following.

- Cell area. 5,000 um2 removes 360 um2 (6.7%). Registers and logic (3,473 um2) stay as they are in a layout
  change, so the area has to come out of the buffers. contrast-13 has no spare cells, so any spares that release
  1.3 adds must fit inside the same 5,000 um2.
- Hold buffers. 4.0% of 5,000 um2 is 200 um2, so 236 of the 436 um2 (54%) must go. At the fast corner, 285 um2 of
  hold buffers serve only endpoints that would keep at least +3 ps of hold slack without them. That estimate
  includes 143 um2 on the write path, 66 um2 on the stream stages and 27 um2 on the lane feed data. Together
  these three groups give the 236 um2. The lane feed scan-in group needs almost all of its buffers, so cutting it
  takes a change to the clock structure or to the scan order.
- Buffers of every kind. 28% of 5,000 um2 is 1,400 um2, so 467 of the 1,867 um2 must go. If 236 um2 come out of
  the hold buffers, another 231 um2 (18% of the repeaters' 1,285 um2) must come out of the repeaters or the clock
  buffers. The store read and write data nets carry 751 um2 of repeaters. The 134 write data registers that
  stand more than 73 um from their pins are almost all in the two outer pairs.
- Setup and hold slack. These are floors. The recovery may spend at most 5.5 ps of the baseline's setup margin
  and 2.1 ps of its hold margin. They cannot be derived from the breakdown.
- Power. 248 mW removes 5.5 mW (2.2%), but this goal cannot be derived from the baseline alone. The top's own
  cells draw 7.7 mW, and the hold buffers and repeaters draw only 0.7 mW of that, so the area recovery saves well
  under 1 mW. The rest must come from the clock tree (4.1 mW), from the store macros' clock pins (47.3 mW, which
  toggle every cycle while chip enable is high for 2.5% of the workload) or from the partitions' own runs. The
  goal does not say which of these it counts on.

Baseline: power
---------------

Sign-off's power check (``power/power.tcl`` in the sign-off run) times the top at the typical corner in the func
mode. It uses the extracted TT parasitics, the port loads and drivers of the SDC (``power/ports.sdc``) and the
activity of the bench's ``workload`` test at 0.909 ns (``activity/activity.tcl``, 213,858 ns). The timer gives
each top instance's power, and the store macros' power comes from sign-off's typical view of them. To that, the
check adds 5.0 mW for each store macro (``macro_mw`` in ``signoff/uakari_pre.limits.toml``) and each partition's
``power_mw`` from its own sign-off run. Our script reruns the timer on the same inputs and reaches 253.520 mW,
the same as sign-off's 253.52 mW, with every one of the 124,834 signal pins annotated.

====================================  ======  ========  =========  =======  =====  ======
Level or group (mW)                    Count  Internal  Switching  Leakage  Added   Total
====================================  ======  ========  =========  =======  =====  ======
Lanes (u_lane0 to u_lane3, own runs)       4                                79.29   79.29
Filter (u_filter, own run)                 1                                37.12   37.12
Store macros (fakeram_256x128)            16     47.31       0.01     2.06  80.00  129.39
Top: clock buffers                       576      1.48       1.87     0.00           3.35
Top: clock gates (ICG)                    65      0.07       0.07     0.00           0.14
Top: clock pads (clk_pad_*)              195      0.47       0.14     0.00           0.61
Top: registers                         5,950      2.77       0.03     0.00           2.80
Top: combinational logic              11,967      0.04       0.06     0.01           0.11
Top: repeaters                        12,223      0.28       0.33     0.02           0.63
Top: hold buffers                      6,484      0.05       0.03     0.00           0.09
Top's own cells                       37,460                                         7.73
Total (power_mw)                                                                   253.52
====================================  ======  ========  =========  =======  =====  ======

Note that each macro's 2.96 mW of internal power is its clock pin's energy (1.345 pJ an edge in sign-off's view)
at every edge, whatever the chip enable does. The clock tree and the registers draw 6.9 of the top's 7.7 mW. The
registers' share is almost all internal power, which we did not split by pin. Logic, repeaters and hold buffers
draw little because the data toggles rarely in this workload.

Made by ``scripts/recovery/power_by_group.py`` with ``instance_power.tcl``.

Baseline: cell area
-------------------

Instances are classed from the DEF and the LEFs. The clock tree is every buffer, inverter and clock gate on a net
traced from the ``clk`` and ``pclk`` pins to the clock pins. Hold buffers are the instances named ``hold*``, and
repeaters are the other BUF and HB cells.

======================  =======  ==========  ==============
Class                     Count  Area (um2)  Share of cells
======================  =======  ==========  ==============
Clock buffers               576      125.56           2.34%
Clock gates (ICGx4)          65       19.90           0.37%
Clock pads (clk_pad_*)      195       19.90           0.37%
Registers                 5,950    2,285.39          42.64%
Combinational logic      11,967    1,187.95          22.16%
Repeaters                12,223    1,285.01          23.97%
Hold buffers              6,484      436.26           8.14%
Standard cells (total)   37,460    5,359.97            100%
Buffers of every kind              1,866.74          34.83%
Store macros                 16   22,471.68
Partitions                    5   38,788.14
Taps and fill           896,651   25,996.81
======================  =======  ==========  ==============

The standard-cell total is sign-off's ``cell_area_um2`` (5,359.9725), and the hold and buffer shares are the
hold-buffer check's figures. Made by ``scripts/recovery/area_by_class.py``.

Baseline: hold buffers
----------------------

Each hold buffer is followed through buffers and logic to the endpoints it feeds. The endpoint groups are as
follows:

- Lane feed scan-in is the scan input of a register that feeds a lane (152 registers drive lane pins through
  buffers and inverters) or of a register in ``u_feed``.
- Lane feed data is the data input of such a register.
- The write path covers the store's write pins (``wd_in``, ``we_in``, ``addr_in``, ``ce_in``) and the registers
  that drive them through buffers and inverters or that lie in ``u_write``.
- Stream stages are the registers of ``u_input`` and ``u_output`` and the stream ports.

A buffer that serves several groups is split between them in proportion to its endpoints (47 buffers do so).
Each endpoint's worst hold path was timed at FF with sign-off's SDC of the mode, the extracted parasitics and 5%
OCV. Scan inputs were timed in shift mode and all other endpoints in func mode. The table gives medians over the
endpoints. Own delay is the data path from the launch clock pin with the hold buffers' cell delays taken out.
Slack without the buffers is the slack less those delays. Surplus buffers serve only endpoints whose slack would
stay at +3 ps or more without them.

=================  =======  =====  =========  ======  =======  =====  =====  =====  =======  =======  =======
Group              Buffers  um2    Endpoints  Launch  Capture  Skew   Own    Hold   Slack    Without  Surplus
                                              (ps)    (ps)     (ps)   (ps)   (ps)   (ps)     (ps)     um2
=================  =======  =====  =========  ======  =======  =====  =====  =====  =======  =======  =======
Lane feed scan-in      741   44.9        317   270.7    311.3   41.4   38.0   32.2     35.5      0.4     11.5
Lane feed data         754   45.0        455   264.5    315.5   49.8   62.7   26.3     41.8     15.9     27.4
Write path           1,838  150.3      1,853   283.7    289.2    4.9   48.2   27.9     37.0      9.8    142.9
Stream stages        1,619  102.0        975   271.3    309.4   37.6   40.4   25.5     37.0      9.5     65.8
Others               1,532   94.0        895   269.5    328.1   45.3   43.8   27.3     40.9      9.3     37.9
=================  =======  =====  =========  ======  =======  =====  =====  =====  =======  =======  =======

The cause is the same in four of the groups: the capture register hangs 40 to 50 ps later in the tree than its
launch register. The tap and branch of the two ends show where this happens.

- Lane feed scan-in. The chains step from one lane's gate branch to the next (``u_lane1`` gates to ``u_lane0``
  gates in 52 paths, ``u_lane3`` to ``u_lane2`` in 36), with 32 to 45 ps of skew against 38 ps of own delay.
  Without the buffers the median slack would be +0.4 ps, so this group needs its buffers as long as the chain
  order and the tree stay as they are.
- Lane feed data. The data is launched mostly by ``u_shift`` registers (364 of 455 endpoints) on the filter tap's gate branch and captured
  below the lane taps (``u_filter`` gates to ``u_lane3`` gates in 113 paths, 58 ps of skew). The lane taps are
  aimed at the partitions' clock pins, so the feed registers under them come late.
- Write path. There are two parts. The pair registers feed their macros on the same pair tap (``pair_N`` gates
  to ``pair_N`` store, about 5 ps of skew, 48 ps of own delay). These need buffers for the macros' 50 ps input
  hold. The ``u_write`` registers on the filter tap have 38 ps of skew between two gated groups.
- Stream stages. Most of these paths launch and capture on the filter tap's gate branch, but in 601 of the 655
  clocked paths the two ends sit below different clock gates (for example ``u_output.gen_entry[2]`` to
  ``gen_entry[3]``), 42 ps apart at the median. Both ends have the same number of pads, so the difference lies in
  the trees behind the gates. We did not trace it further.
- Others. The largest parts are scan inputs in ``u_store`` (609 buffers), data inputs in ``u_store`` (310),
  and scan inputs in ``u_statistics`` (201) and ``u_shift`` (160). The common branch pairs run from the filter
  tap to the pair taps, with 46 to 65 ps of skew.

The surplus column is an estimate from the worst path to each endpoint. Other paths to the same endpoint, the
change in wire delay, the slow corner and the shift mode's data inputs were not checked. The least slack on an
endpoint that hold buffers serve is +5.1 ps (a ``u_store`` read data register's scan input), which equals
sign-off's worst hold at FF. Made by ``scripts/recovery/hold_buffers.py`` with ``hold_paths.tcl``.

Baseline: repeaters
-------------------

Each repeater belongs to the buffered net of its first driver that is not a buffer. That net is classed by its
ends, looking through up to three levels of logic. The read and write word registers of the store's pairs count
as store data. Routed length is the DEF wiring of the driver's net and of every net in its buffer tree. Over all
of the top's nets it sums to 495,195 um, which is sign-off's ``wire_length_um``.

======================  =========  =====  ==========  ===========  ==========  ========
Net class               Repeaters  um2    Trees       Routed (um)  Median      Max (um)
                                                                   tree (um)
======================  =========  =====  ==========  ===========  ==========  ========
Stream data                   289   37.1         128       11,042        78.8     223.3
Store read data             4,343  423.4       1,026      129,846       104.9     402.6
Store write data            3,055  328.0       1,001       92,658        53.6     547.7
Lane ports                    974   86.9         284       27,793        74.0     363.0
Control                       937  103.2         217       27,389       121.0     561.9
Scan enable and test          741   84.8          18       20,970       136.3  17,928.2
Other                       1,884  221.6       1,084       66,719        40.2     468.2
======================  =========  =====  ==========  ===========  ==========  ========

The store data nets hold 60% of the repeaters. The read words leave the pairs' ``read_data`` registers for the
lane feed over trees with a median length of 105 um. Made by ``scripts/recovery/repeaters.py``.

Baseline: store write path
--------------------------

A write data register is one whose output reaches a store macro's ``wd_in`` pin through buffers and inverters.
There are 1,024 of them, all ``u_store.gen_pair[N].u_pair.write_data_q``, and each drives the same bit of both
macros of its pair. The distance is Manhattan, from the register's centre to the farther of its two pins.

===============  =============
Distance                 Value
===============  =============
Median                 16.6 um
90th percentile        83.5 um
Max                   186.5 um
Over 73 um       134 registers
===============  =============

Of the 134 registers over 73 um, 62 are in pair 0 and 69 in pair 7, the two outer pairs. The medians of those
two pairs are 64.1 and 75.9 um, against 13 to 17 um for the inner pairs. Made by ``scripts/recovery/write_path.py``.

Causes and fixes
----------------

The trials below are rows top-33 to top-44 of ``runs/runs.csv``. Each was judged on the flow's own figures and, from
top-36 on, on sign-off's ``slack``, ``electrical`` and ``clocks`` checks. The top was laid out from ``rtl/`` with
the CONTRAST change in it, so top-33 is the baseline's flow on the new sources. It came out close to contrast-13
(5,446.5 um2 of cells, 5,840 hold buffers at 7.34%), and its logs showed where the buffers came from.

Hold before the tree. Setup repair in the detailed placement stage also repairs hold, and with ideal clocks the
partitions' views and the stream outputs asked for hold against arrivals that only the tree gives. It padded 1,190
ends with 1,206 buffers, and no later stage took them out. The placement settings now make hold a false path
until the tree is built, and hold is repaired in the clock stage and the ECO only.

Padding of ends that met. In top-34's ECO, hold repair found 152 failing ends with a total of -41 ps and put in
3,059 buffers, because the layout tool by default also pads ends that meet the margin narrowly. The tool's own
settings in ``tools/`` now have it pad only the ends that miss the margin. With both fixes hold buffers fell from
5,840 to 818 (top-35).

Stream stages. The output stage's gate hung on its tap's early buffer, which the gate branch's pads never reach,
and was levelled with the other gates 56 ps before the tap's aim. Its registers launched ``m_axis_tdata`` 62 ps
before the port budgets' reference at FF, and the output hold needed about 100 ps of delay cells on each bit. A
gate on the early buffer is now padded to the tap's aim itself (top-34 on).

Repeaters. The baseline's repeater listing has 60% of the repeaters on the store's read and write data, whose
nets cross the partitions' row. The logs showed that most of them came from the layout tool's cures for
crosstalk on nets over and into hardened blocks (3,404 buffers on 2,987 nets at top-35's global routes alone),
which neither the specification nor sign-off asks for. The tool's settings turn those cures off for the top.
top-36 kept every sign-off check that was run (setup +38.7 ps, hold +3.5 ps, slew and capacitance clean) with
3,889.8 um2 of cells and buffers at 12.1%. No other buffering setting was changed.

Write path. In top-37 129 write data registers stood more than 73 um from their pins, all but a few in the two
end pairs, whose registers follow the write data's broadcast toward the store's middle. A region for every pair's
write registers (top-38) put them all within 55 um, but the routed wire rose from 471.1 to 572.4 mm, 35.5 mm of it
on the pairs' own write data and 25.2 mm on the read data in the same crowded channels. Only the end pairs now
have a region (top-39: 2 registers over 73 um, largest distance 171.9 -> 91.3 um, median 17.0 -> 19.2 um, routed
wire 482.4 mm).

Power. The breakdown put 47.3 mW of the engine's 253.5 mW on the store macros' clock pins, which switch every
cycle while a bank is accessed in about 2.5% of them. Each macro now has a clock gate of its own, enabled by its
bank's access (``store_bank``'s ``u_macro_gate``), and the clock structure hangs each pair's two gates on its store
branch. The locked bench passed 16 of 16 with coverage and mutants as before, and sign-off's power of the top and
the macros fell from 137.1 to 90.1 mW (top-37).

Scan. The chains are stitched again in the clock stage by clock branch, from the latest leaf group to the earliest,
with a lock-up latch wherever the capture clock comes more than the shift mode's 5 ps hold margin after the launch
(12 latches in top-44). Hold buffers on scan inputs fell from 571 to 3 in the trial that tried it on top-36's flow,
and the scan flush passes through the latches.

Clock-path slew. With the new 60 ps limit the baseline's tree read up to 176 ps at SS. Repeaters from the tool's
clock net repair after the tree (top-41, top-42) broke the taps' balance, since they landed on single taps (239.8
to 315.8 ps). The tree now puts relay buffers of its own on every hand-placed clock wire over 80 um and between a
branch buffer and the roots of its tree, the pair taps stay at the band's top, the riser is a BUFx24, the store
macros' gates are ICGx8DC and the tree builder aims at 45 ps. top-44's highest clock pin slew at SS is 54.3 ps, and
every clock window holds. The ECO keeps 10 ps of hold in hand, since routing its changes took 5.9 ps of hold back
in top-41.

Spare cells. 31 groups of 16 cells (72.3 um2) are placed in the detailed placement stage (top-40 on), and every
register has a complete group within 60 um.

Release 1.3's top
-----------------

top-44 is release 1.3's top, built with lane-13 and filter-12 from commit c6af754. Its whole sign-off with
``--record`` passed (29 checks, goals 7 of 7), and every own check passed on it. The same scripts as above,
on the final layout and its sign-off run, give these groups.

====================================  ======  ========  =========  =======  =====  ======
Level or group (mW)                    Count  Internal  Switching  Leakage  Added   Total
====================================  ======  ========  =========  =======  =====  ======
Lanes (u_lane0 to u_lane3, own runs)       4                                80.81   80.81
Filter (u_filter, own run)                 1                                36.99   36.99
Store macros (fakeram_256x128)            16      1.20       0.01     2.06  80.00   83.27
Top: clock buffers                       601      1.68       1.73     0.01           3.41
Top: clock gates (ICG)                    81      0.08       0.08     0.00           0.16
Top: clock pads (clk_pad_*)              174      0.42       0.12     0.00           0.55
Top: registers                         6,055      2.55       0.05     0.00           2.61
Top: combinational logic              13,199      0.07       0.19     0.01           0.26
Top: repeaters                         2,394      0.07       0.20     0.00           0.27
Top: hold buffers                        402      0.01       0.01     0.00           0.02
Top's own cells                       22,906                                         7.28
Total (power_mw)                                                                   208.35
====================================  ======  ========  =========  =======  =====  ======

The registers count the 93 spare flops and the 12 lock-up latches, and the clock gates the 16 store macro gates.
The lanes' and the filter's figures are those of lane-13 and filter-12, so 0.4 mW of the change lies in the
partitions. Hold buffers by group: write path 179 (10.45 um2, the pairs' write data into the macros' 50 ps input
hold), stream stages 205 (17.42 um2), lane feed scan-in 3, others 15, and none on the lane feed data.

Before and after
----------------

=====================================  ===========================  ===========================  =================
Figure                                 Release 1.2.1 (contrast-13)  Release 1.3 (top-44)         Goal or target
=====================================  ===========================  ===========================  =================
Hold buffers, share of cell area       8.14% (436.3 um2, 6,484)     0.73% (29.0 um2, 402)        at most 4.0%
Buffers of every kind                  34.83%                       11.75%                       at most 28%
``cell_area_um2``, spares included     5,360.0 um2                  3,961.1 um2                  at most 5,000
``power_mw``                           253.5 mW                     208.4 mW                     at most 248
Sign-off setup and hold slack          +10.5 / +5.1 ps              +33.4 / +8.7 ps              at least +5 / +3
Repeaters                              12,223 (1,285.0 um2)         2,394 (289.3 um2)
Write registers over 73 um from pins   134                          2
Routed wire                            495,195 um                   484,030 um
Placed cells of the top                37,460                       22,906
Insertion, flat, every sink            463.9 to 529.3 ps            468.2 to 526.1 ps            at most 595 ps
Skew, flat, every flop and macro       65.4 ps                      57.9 ps                      at most 100 ps
Clock budget windows                   7 of 7                       7 of 7                       7 of 7
Store clock lead                       40.2 to 48.1 ps              37.3 to 43.5 ps              35 to 50 ps
Clock pin slew at SS                   175.9 ps                     54.3 ps                      at most 60 ps
SLVT share                             2.44%                        2.82%                        at most 32%
Static IR drop                         2.30%                        2.26%                        at most 2.5%
Channels                               10.008 um                    10.008 um                    at most 12 um
Spare cells                            none                         31 groups, 72.3 um2 (1.83%)  1 to 2%
Tile rate                              16,050 cycles                16,050 cycles                at most 18,000
=====================================  ===========================  ===========================  =================

The insertion, skew, lead and slew figures are the own checks' on the layout flow's extraction (``make checks``),
the others sign-off's or the scripts above. The outline, ports and pins are release 1.2.1's. Sign-off's own
``clock_skew_ns`` figure reads 97.8 ps on top-44 against 48.2 ps on contrast-13: it spans the 12 lock-up latches,
whose clock pins it reads 40 to 58 ps after the launching flops on the same leaf nets; over the top's flops and
macros it reads 50.9 ps. The cause of that reading was not traced.

What failed or went unchecked
-----------------------------

- The write registers of the inner pairs are left free: a region for every pair cost 101 mm of routed wire
  (top-38). Two registers stand over 73 um from their pins.
- The clock net repair of the layout tool (top-41, top-42) broke the taps' balance and was dropped for the tree's
  own relays.
- The surplus figures of the baseline's hold groups were estimates from the worst path of each endpoint; the trials
  replaced them with whole layouts.
- The power goal is met by the store macros' clock gates. The top's own cells draw 7.3 mW against 7.7 mW, and the
  area recovery alone would have saved under 1 mW.
- Shift-mode power and glitch power were not measured; sign-off's activity comes from a run without cell delays.

Commands
--------

Each script takes the layout folder, and the timed ones also take the top's sign-off run. The partitions'
folders and sign-off runs are read from beside them::

    python3 scripts/recovery/area_by_class.py build/uakari_pre_contrast
    python3 scripts/recovery/power_by_group.py build/uakari_pre_contrast build/signoff_uakari_pre_contrast --out instance_power.tsv
    python3 scripts/recovery/hold_buffers.py build/uakari_pre_contrast build/signoff_uakari_pre_contrast --work hold
    python3 scripts/recovery/repeaters.py build/uakari_pre_contrast
    python3 scripts/recovery/write_path.py build/uakari_pre_contrast --list write_registers.tsv

The power and hold runs take a few minutes each. The others take about 10 seconds. The figures of release 1.3's top
come from the same commands on ``build/uakari_pre`` and ``build/signoff_uakari_pre``.
