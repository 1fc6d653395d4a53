Clock budget and insertion tables
=================================

This record covers the first run of ``make clock-table`` and ``make clock-budget`` on the signed-off layouts
lane-10, filter-10 and top-28. Both read sign-off's netlist and extraction of each level
(``build/signoff_LEVEL/layout`` and ``parasitics``) and stop unless sign-off's DEF is the level's final DEF. The
tables themselves stand in the integration notes (``doc/integration.rst``).

Inputs
------

The flow rebuilt the filter from new extraction settings at 21:14 while the first run was going, and that run
stopped, as it must::

    CHECK clock_budget FAIL cannot run: sign-off's extraction in build/signoff_paganin_filter is of another layout
    than build/paganin_filter/final.def

The runs below therefore read a copy of the signed-off layouts, taken at 21:17 into a scratch build folder: lane-10
and top-28 as the flow had left them (their final DEFs still equal to sign-off's), and filter-10 from sign-off's own
copy of its final DEF, from which the layout tool wrote a database and the flow's merge script streamed the GDS
again (28,125,540 bytes, the size of filter-10's own file; its abstract equals filter-10's but for the order of the
pins). The lane's constraints gained a ``round_even`` port at commit 8239327 with the new RTL, so the constraints
were taken from commit b7e7e72, which built top-28 and whose constraints are those of lane-10 and filter-10. The
scripts ran from a clone of commit 5839ee4::

    make handoff BUILD=<copy> THREADS=8 HANDOFF_LAYOUTS="lane-10, filter-10 and top-28" \
        HANDOFF_CONSTRAINTS=<constraints of b7e7e72>

Insertion and skew
------------------

Every group meets 595 ps and 100 ps at both corners::

    CHECK clock_table PASS SS 463.1 to 526.5 ps (skew 63.3), FF 274.3 to 333.1 ps (skew 58.8) against 595 and 100 ps

At SS the figures per group equal those of ``make checks-signoff-parasitics`` on top-28 (``top_signoff.rst``):
every sink 463.1 to 526.5 ps, top registers 482.0 to 526.5 ps, the 1,200 pair registers 502.7 to 525.6 ps (pair
7's the latest), and the store's clock pins 463.1 to 472.2 ps.

Port-register budget
--------------------

All five instances keep their port registers inside the plan's window of 215 to 235 ps from the clock port, alone
and flat, and inside 465 to 515 ps from the engine pin (the sum of the first and third windows of the plan's clock
budget):

.. list-table::
   :header-rows: 1

   * - Instance
     - Alone, SS (ps)
     - Flat, SS, from the port (ps)
     - Flat, SS, from the pin (ps)
     - Alone against flat (ps)
   * - ``u_lane0`` to ``u_lane3``
     - 230.7 to 233.7
     - 227.3 to 230.7
     - 495.3 to 504.9
     - 3.0 to 3.4
   * - ``u_filter``
     - 225.0 to 229.9
     - 224.1 to 229.0
     - 494.5 to 499.4
     - 0.9

The four lanes differ only in where their clock ports sit on the top's trunk (268.0 to 274.2 ps from the pin). The
lanes' port registers come 3.0 to 3.4 ps earlier in the engine than alone. Both figures count from the cells behind
the clock port, so the gap lies in the lane's own tree, and the edge at the port is the one input that differs:
the lane's constraints drive it with a BUFx2, the engine with a tap buffer of the top. This was not isolated further.

Port paths, alone and flat
--------------------------

No port path has negative slack flat. The difference between the flat and the block slack is mostly the top's share
of the path: a block run counts its ports against the budgets of its constraints (502 ps for the top before a lane
input, 282 ps between a lane output and a filter input, a minimum delay of -59 ps), and the top uses less. The
script splits each difference at the leaf pin just inside the partition, on the port bit of the flat worst path,
and reports the part inside. DR-14 keeps 5 ps for that part. Where it is over 5 ps, the delay of the boundary cell
(the input buffer behind an input port, or the cell that drives an output port) explains most of it::

    SS u_filter log_error  setup  inside +26.6   boundary cell alone 87.4, flat 60.8
    SS u_filter out_re     setup  inside +41.3   boundary cell alone 100.7, flat 61.6
    FF u_filter out_valid  hold   inside -12.4   boundary cell alone 39.8, flat 27.4
    SS u_lane2  in_re      hold   inside +10.9   boundary cell alone 29.6, flat 37.0
    FF u_filter lane_im    setup  inside -10.9   boundary cell alone 12.5, flat 15.0

.. list-table::
   :header-rows: 1

   * - Ports
     - Inside, hold at FF (ps)
     - Inside, hold at SS (ps)
     - Cause of the part over 5 ps
   * - lane inputs, ``advance``
     - +1.9 to +5.5
     - +4.9 to +13.6
     - The input buffer is 2 to 10 ps slower in the engine, where the top's wire drives it rather than the BUFx2 of
       the constraints, and the capture clock adds about 3.5 ps at SS (1.2 ps at FF), the same shift as in the
       port-register table. Both help hold.
   * - lane outputs
     - -3.9 to +2.5
     - -8.8 to +10.0
     - The driving cell sees a lighter load in the engine than the 4 fF of the constraints, up to 26 ps faster at SS.
   * - filter control, coefficient writes, ``advance``
     - +2.0 to +4.5
     - +5.7 to +12.1
     - Slower input buffers, as for the lanes.
   * - filter lane data
     - -6.5 to -4.0
     - -10.3 to -1.3
     - Not the boundary cell (it moves setup and hold alike, by 5 to 12 ps): the paths join the lane's tap and the
       filter's and share only the trunk (DR-13), so the clock's OCV is larger than the block run sees around its
       reference register.
   * - filter outputs
     - -12.4 to -7.7
     - -23.9 to -17.4
     - The driving cell (a hold buffer or output buffer) sees a lighter load than 4 fF and is 8 to 14 ps faster at
       FF, 17 to 39 ps at SS.

The 5 ps of DR-14 therefore holds for every lane port at FF, where hold binds (-3.9 to +5.5 ps), but not for two
groups of the filter: its outputs read up to 12.4 ps worse inside the filter in the engine than alone, and its
lane data up to 6.5 ps. Both are carried by the top's share: flat hold at FF is +66.3 ps on the filter outputs and
+178.1 ps on the lane data. The filter's constraints load each output with 4 fF, which makes the block's own hold
figure optimistic for its outputs. Setup at SS moves the other way on the same ports (up to +41.3 ps inside).

The outputs ``out_first`` of lanes 1 to 3 have no path in the engine: the filter reads ``lane_first[0]`` alone
and its other three bits only in a simulation assertion. The script lists them as notes and does not judge them.

Checks seen to fail
-------------------

Besides the stop on a stale extraction above, ``clock_table.py`` was run on the flat checks' synthetic design with
a late filter (``scripts/checks/make_synthetic.py --late-filter 6``, placed in a scratch build folder in the layout
of sign-off's), and failed on its limits and on its missing macro groups::

    over: every sink at slow: max 673.7 ps, skew 203.6 ps
    cannot be judged: store pair 2 macros has 0 sinks, not 2
    CHECK clock_table FAIL SS 470.1 to 673.7 ps (skew 203.6), FF 218.4 to 319.2 ps (skew 100.8) against 595 and 100 ps

Run time
--------

From an empty work folder ``make clock-table`` took 5 min 52 s (two flat sessions) and ``make clock-budget`` about
6 min 30 s (four block sessions and the two flat ones); run after each other, or within ``make handoff``, the
second reuses the flat sessions and takes about 1.5 min.

Not covered
-----------

The tables time the functional mode only, at SS and FF; the shift mode and TT were not run. The block runs are
sessions on sign-off's netlist and extraction with the partition's committed constraints, not the flow's final
reports. The split of a difference is taken on the port bit of the flat worst path and against the block's worst
path through the same boundary pin, which may end at another register where a port fans out.

Final layouts (lane-11, filter-11, top-30)
------------------------------------------

The tables were made again within ``make handoff THREADS=6`` on the final layouts in the shared build folder, with
the constraints at commit d2b6c11 (the lane's input group with ``round_even``). No copy of the layouts was needed,
since each level's final DEF was sign-off's. Both checks pass::

    CHECK clock_table PASS SS 465.9 to 522.4 ps (skew 56.5), FF 272.2 to 323.5 ps (skew 51.2) against 595 and 100 ps
    CHECK clock_budget PASS port registers 215.8 to 224.1 ps from the clock port and 469.1 to 480.5 ps from the engine
        pin at SS over 5 instances, 0 misses; port paths inside the partition -23.1 to +37.4 ps flat against block,
        0 negative flat slacks

The clock budget line gives the range of each instance's earliest port register. The top's aims now read the late
arrival, and the partitions' clock ports moved from 268.0 to 274.2 ps to 253.3 to 258.8 ps after the pin, so every
partition sink comes earlier. The lane's port registers sit 215.8 ps after its clock port, 0.8 ps inside the
window.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-10, filter-10, top-28
     - lane-11, filter-11, top-30
   * - Every sink, SS
     - 463.1 to 526.5 ps (skew 63.3)
     - 465.9 to 522.4 ps (skew 56.5)
   * - Every sink, FF
     - 274.3 to 333.1 ps (skew 58.8)
     - 272.2 to 323.5 ps (skew 51.2)
   * - Store clock pins, SS
     - 463.1 to 472.2 ps
     - 465.9 to 473.8 ps
   * - Lane port registers, alone, SS
     - 230.7 to 233.7 ps
     - 219.3 to 221.6 ps
   * - Lane port registers, flat from the port, SS
     - 227.3 to 230.7 ps
     - 215.8 to 218.3 ps
   * - Lane port registers, flat from the pin, SS
     - 495.3 to 504.9 ps
     - 469.1 to 477.1 ps
   * - Filter port registers, flat from the port, SS
     - 224.1 to 229.0 ps
     - 224.1 to 229.1 ps
   * - Filter port registers, flat from the pin, SS
     - 494.5 to 499.4 ps
     - 480.5 to 485.5 ps
   * - Alone against flat
     - 0.9 to 3.4 ps
     - 0.9 to 3.5 ps
   * - Lane ports inside, hold at FF
     - -3.9 to +5.5 ps
     - -3.6 to +7.9 ps
   * - Filter outputs inside, hold at FF
     - -12.4 to -7.7 ps
     - -10.4 to +0.4 ps
   * - Filter lane data inside, hold at FF
     - -6.5 to -4.0 ps
     - -6.7 to -2.9 ps
   * - Lowest flat port-path slack
     - 66.3 ps (filter outputs, hold at FF)
     - 64.0 ps (filter outputs, hold at FF)

The causes are those above. The filter's outputs and lane data still read more than DR-14's 5 ps worse inside the
filter at FF, and the top's share carries both. Setup at SS on the filter's lane data now reads up to 19.6 ps worse
inside, with flat setup at +149.3 ps. The shift mode and TT were again not run.

View sessions
-------------

``make clock-table`` now also runs the flat engine once a corner on the top's constraints without their port driver
and without derates, as the Liberty writer measures its clock-tree delays, and writes ``clock_views.csv`` for the
hand-off's read-back (``handoff.rst``). On lane-11, filter-11 and top-30 the two sessions gave ``clk`` 432.85 to
509.77 ps at SS and 260.66 to 317.06 ps at FF, and ``pclk`` 71.53 to 83.37 and 43.81 to 55.71 ps. The insertion and
budget tables are unchanged by them, and the clock table took 8 min 39 s with all four sessions.

Lane-12 and top-32
------------------

``make handoff`` on lane-12, filter-11 and top-32 wrote the budget table again (``doc/integration.rst``). The lane
outputs now read up to 12.3 ps worse inside the lane in the engine than alone at FF (``out_valid`` of ``u_lane2``),
where lane-11 kept within 5 ps. To within 1.2 ps on each port the difference lies in the cell that drives the
output, which is 7.8 to 12.2 ps faster in the engine. The lane's constraints load every output with 4 fF, and the
engine's wires and pins load them less. lane-12's ECO gave the outputs their hold in sign-off's terms
(``lane_port_hold.rst``) partly through the drive of these cells, and a lighter load takes some of it back. The
difference exceeds DR-14's 5 ps, but no flat port path is negative, since the top's share carries it: the least flat
hold slack at FF is 61.2 ps, on the filter's outputs. A smaller minimum load on the lane's outputs in its
constraints would let the block's hold see this; the constraints were left as they are.

Filter output load (filter-12)
------------------------------

The filter's constraints loaded every output with 4 fF, while the engine loads them far less, so the cells that
drive the outputs were faster in the engine than alone and the filter's own hold figure was optimistic on them
(DR-14). Each output group is now loaded with the least wire and pin load that the top's extraction of release 1.2.1
(contrast-13, the flow's ``final.spef``) gives any of its bits. The load counts the top's wire and the input pins
that the net drives, and leaves out the filter's own output pin. The figures were read by ``report_net`` in a
session of OpenSTA of our own on the top's netlist and extraction, with the partitions' views at SS and at FF, and
no script of the project makes them. The pins are lighter at SS than at FF, so the SS figure is the least:

.. list-table::
   :header-rows: 1

   * - Ports
     - Least load, SS (fF)
     - Wire and pins of that bit (fF)
     - Least at FF (fF)
     - Median, SS (fF)
     - ``set_load`` (fF)
   * - ``out_re``
     - 0.560
     - 0.145 and 0.415
     - 0.676
     - 0.738
     - 0.56
   * - ``out_im``
     - 0.560
     - 0.146 and 0.415
     - 0.636
     - 0.772
     - 0.56
   * - ``out_valid``
     - 0.962
     - 0.547 and 0.415
     - 1.078
     - 1.062
     - 0.96
   * - ``log_error``
     - 0.823
     - 0.408 and 0.415
     - 0.939
     - 0.823
     - 0.82
   * - ``scan_out``
     - 0.786
     - 0.344 and 0.442
     - 0.916
     - 0.786
     - 0.78

Both modes' constraints carry these loads. Sign-off holds each output's load to at least its configured figure, and
its sdc check failed the new constraints against the old 4 fF (``0.56 fF (above 0 and at least 4)``), so the filter's
sign-off configuration now names the same figure for each group. The constraints also gained the clock-path slew
limit of the next section.

filter-12 is the filter laid out again from synthesis on these constraints. Its whole sign-off passed (28 passed;
setup +11.1 ps at SS, hold +10.0 ps at FF, against +17.3 and +10.3 ps for filter-11). It has 1,234 hold buffers
(filter-11 1,261) and 52.52% utilization.

``clock_budget.py`` then timed each filter port alone and flat, in the functional mode, on sign-off's extraction of
lane-12 and release 1.2.1's top, once with filter-11 and the constraints of the last commit and once with
filter-12 and the new constraints. The flat runs put filter-12's netlist under the top of release 1.2.1, whose band
buffers were set against filter-11's views. Hold at FF, worst bit of each bus (ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - filter-11 alone
     - filter-11 flat
     - filter-11 inside
     - filter-12 alone
     - filter-12 flat
     - filter-12 inside
   * - ``out_re``
     - 16.7
     - 71.5
     - +0.2
     - 14.2
     - 75.8
     - +2.0
   * - ``out_im``
     - 15.6
     - 60.7
     - -10.3
     - 14.5
     - 70.3
     - +1.7
   * - ``out_valid``
     - 25.5
     - 109.8
     - -9.5
     - 17.8
     - 115.4
     - +2.4
   * - ``log_error``
     - 27.8
     - 89.2
     - -7.6
     - 25.0
     - 98.4
     - +3.2
   * - ``lane_re``
     - 10.7
     - 166.2
     - -7.0
     - 12.5
     - 170.9
     - -7.1
   * - ``lane_valid``
     - 13.6
     - 196.2
     - -7.0
     - 17.3
     - 193.1
     - -6.6
   * - ``lane_first``
     - 20.9
     - 220.4
     - -5.4
     - 32.8
     - 231.1
     - -5.6
   * - ``lane_im``
     - 10.6
     - 165.2
     - -4.5
     - 10.8
     - 168.1
     - -4.9
   * - control, ``advance``, coefficient writes
     - 10.4 to 23.0
     - 119.1 to 131.2
     - +1.9 to +4.4
     - 10.1 to 24.0
     - 114.0 to 132.4
     - +1.6 to +4.7

The outputs now agree within 5 ps, and so does setup on them at SS (-2.5 to +3.6 ps inside, against +11.8 to
+37.7 ps). The driving cell of each output now has the same delay alone and flat to within 2.4 ps at FF, where
filter-11's ran up to 10.7 ps faster in the engine.

The lane data still read up to 7.1 ps worse inside the filter than alone. They are inputs, which the new load does
not touch, and the filter's cells are not the cause. On ``lane_re[24]`` with filter-11 at FF, the data path from the
pin to the register reads 2.5 ps slower flat (which helps hold), and the capture clock from the filter's clock port
to the register 0.4 ps later. Most of the remaining 9 ps is clock OCV on the trunk. A lane's tap and the filter's
tap share the trunk only down to the riser, so the flat path gets 11.2 ps of reconvergence credit, against 20.9 ps
on a filter output that a register on the filter's own tap captures. From the riser to the filter's clock port the
capture clock runs 78.3 ps at FF with the late derate, about 7.5 ps that no shared path takes back. The split counts
it inside, because the filter's port delays count from the filter's own registers, and the filter alone cannot see
it. This is the trunk OCV that the record gave for release 1.1, now measured on the path. The top carries it with
its band buffers (DR-13), and flat hold on the lane data is +168.1 ps or more at FF.

Not covered: the shift mode and TT were not compared, the loads come from the layout flow's extraction (sign-off's
carries about a tenth less wire capacitance), and the top was not laid out again on filter-12's views.

Clock-path slew limit (lane-13)
-------------------------------

Every level's constraints now limit the slew on clock paths to 60 ps (``set_max_transition -clock_path``), the
figure that the specification's clock budget derives from the trees at SS. ``scripts/checks/clock_slew.py`` reads
that limit from each level's SDC, fails a level whose SDC sets none, and times every clock-tree pin at SS, TT and FF
in both modes, the top flat with its partitions. Its self-test fails it on the synthetic design with a 5 ps limit
(1,047 pins over) and on a copy of that design's constraints without a limit.

The layout tool reads the limit. Rebuilt from lane-12's sources with it, the lane is no longer lane-12: global
placement's timing repair adds other buffers (10.585 µm² in place of 10.964 µm² in its first round), and the tree
aims its leaves at 46.2 ps where it aimed at 37.5 ps without a limit::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 46.2 ps at the registers
        (set_max_transition -clock_path, within twice the libraries' pace) and drive 64 pin(s) at most

The same flow with the constraints of the last commit gave lane-12's files byte for byte at every stage from
synthesis to the final DEF, so the limit alone makes the difference. The new layout is lane-13:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-12
     - lane-13
   * - Clock buffers, leaf buffers
     - 156, 112
     - 206, 148
   * - Hold buffers
     - 356
     - 409
   * - Standard-cell area (µm²)
     - 3,375.5
     - 3,397.2
   * - Sign-off setup at SS, hold at FF (ps)
     - +18.9, +6.2
     - +18.9, +6.5
   * - Sign-off wire length (µm)
     - 81,514
     - 84,625

lane-13's first whole sign-off passed every check but ``record``, whose wire length is 3.8% over lane-12's recorded
figure (the bar is 2%). A later whole run with ``--record`` passed (28 checks) and wrote lane-13's rows of
``runs/signoff.csv``.

``clock_budget.py`` on lane-13, filter-12 and the top of release 1.2.1 passed. lane-13's port registers stand 225.2
to 233.1 ps after its clock port alone and 221.8 to 230.0 ps flat, and 477.9 to 494.8 ps after the engine pin. Its
outputs read up to 12.6 ps worse inside the lane at FF than alone (lane-12 12.3 ps), for the reason the filter's
did: the lane's constraints still load them with 4 fF. Flat hold on them is +124.0 ps or more at FF.

The clock-slew check on the flow's extraction, with the new constraints:

.. list-table::
   :header-rows: 1

   * - Level
     - Highest at SS (ps)
     - Highest at TT (ps)
     - Highest at FF (ps)
     - Pins over 60 ps (SS, TT, FF)
   * - lane-12
     - 49.1
     - 43.4
     - 41.9
     - 0, 0, 0
   * - filter-11
     - 49.8
     - 38.0
     - 33.2
     - 0, 0, 0
   * - lane-13
     - 46.7
     - 37.6
     - 34.4
     - 0, 0, 0
   * - filter-12
     - 44.3
     - 35.4
     - 32.2
     - 0, 0, 0
   * - Top of release 1.2.1 (contrast-13), flat
     - 175.9
     - 169.6
     - 167.6
     - 55, 24, 15

Each mode reads the same as the other. The partitions' highest slews are at leaf buffers' inputs. The top fails
the limit, and its tree must be rebuilt to meet it::

    CHECK clock_slew FAIL highest 175.9 ps against 60 ps (uakari_pre func slow), 188 pins over

The 55 pins over the limit at SS are these:

* the outputs of the eight store buffers (BUFx8, 113 to 115 ps) and the 16 store macros' clock pins behind them
  (86 to 88 ps)
* the inputs of five branch roots that the clock script places: the gate branches of lanes 2 and 3 (112 and
  176 ps, their roots 171 and 236 µm from their taps' gate buffers, Manhattan) and the register branches of
  lane 3 and pairs 0 and 7 (62 to 105 ps)
* 22 buffer inputs inside the tree builder's branches (61 to 91 ps)
* the clock pins of the capture gates of pairs 0 and 7 (65 ps)
* the inputs of ``clk_tap_pair_7`` (62.7 ps) and ``clk_west`` (60.4 ps)

The top's register clock pins read at most 56.7 ps at SS and 42.4 ps at TT, the figure of its sign-off.

Not covered: the check ran on the flow's extraction only, not on sign-off's (``make checks-signoff-parasitics``).

Release 1.3's layouts (top-44)
------------------------------

top-44 builds its tree to the limit (``runs/recovery.rst``). On lane-13, filter-12 and top-44 the clock-slew check
reads the top, flat, at 54.3 ps at SS, 48.0 ps at TT and 45.2 ps at FF, with no pin over 60 ps::

    CHECK clock_slew PASS highest 54.3 ps against 60 ps (uakari_pre func slow), 0 pins over

``make clock-budget`` on the same layouts gives the part of each port group's hold slack inside its partition,
alone against flat, at FF:

.. list-table::
   :header-rows: 1

   * - Partition
     - Port group
     - Inside at FF (ps)
   * - u_filter
     - filter output
     - -1.2
   * - u_filter
     - lane data
     - -2.6
   * - u_filter
     - control, advance, coefficient writes
     - +2.0 to +2.5
   * - u_lane0
     - lane output
     - -10.9
   * - u_lane0
     - lane input, advance
     - +3.8 to +7.3

Every filter group now lies within DR-14's 5 ps. Under the top of release 1.2.1 the filter's lane data read 5 to
7 ps apart, which the filter's section above put in the trunk's OCV; under top-44, whose taps and relays differ,
they read -2.6 ps. The lane's outputs still carry the 4 fF load and read -10.9 ps; their flat hold is positive.

