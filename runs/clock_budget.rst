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
