Hand-off views and their read-back
==================================

``make handoff`` was run once on the signed-off layouts lane-10, filter-10 and top-28, from a clone of commit
5839ee4, on the copy of those layouts and with the constraints of commit b7e7e72 that ``clock_budget.rst``
describes. It wrote 44 files (660 MB) to the hand-off folder in 7 min 1 s with 8 threads: the views in about
35 s, the clock tables in 6.5 min, the read-back in under a second. Its MANIFEST gives each file with its digest
and the command that made it, and the run's notes::

    commit 5839ee4
    layouts lane-10, filter-10 and top-28
    note the engine's GDS holds the partitions' layouts, and the SRAM cells (fakeram_*, fakeregfile_*) are empty,
         since the kit has no layout of them
    note the engine's GDS carries the shapes of a kit cell once for each GDS that holds it (the kit's and each
         partition's), up to 3 times, lying on each other
    note CHECK clock_table PASS SS 463.1 to 526.5 ps (skew 63.3), FF 274.3 to 333.1 ps (skew 58.8) ...
    note CHECK clock_budget PASS port registers 224.1 to 227.7 ps from the clock port and 494.5 to 501.9 ps ...

By then the flow had rebuilt the lane and the filter for the new RTL, and ``make handoff`` on the shared build folder
stops, as it must, until sign-off has run on them::

    handoff: build/signoff_fft_lane/layout/final.def is not build/fft_lane/final.def: sign-off's extraction is of
    another layout

Runs at the later commits 361a0ca and 1f3f62a, which change only how the tables name their run, gave the same
figures and took 40 s each, since the clock tables' sessions were reused.

Views
-----

The engine's abstract first came out of the layout tool with its supply pins on M9 alone, since the grid names its
pins on the top layer only. The hand-off session now adds every M8 strap of each rail to that rail's pin before the
abstract is written (11 straps of VDD, 12 of VSS), and the hand-off stops unless both pins have shapes on M8 and
M9. Every layer from M1 to M9 is blocked over the whole outline, as in the partitions' abstracts, which the top's
own grid reached through their pins all the same. The lane's abstract is the flow's, byte for byte.

The engine's GDS is the flow's merged file. Its partition cells carry the same wires and placements as the
partitions' own files, checked cell by cell. The merge reads each standard cell from the kit's GDS and again from
every partition's GDS that uses it, so a cell's shapes stand up to three times over, each copy on the others.
Sign-off's DRC and LVS read this file (``build/uakari_pre/final.gds``) and passed on top-28. The merge script
belongs to the flow and was left as it is.

Each Liberty view was written in a session of its own from the functional constraints with their
``set_driving_cell`` line removed, on the handed-off netlists and sign-off's extraction. The engine's is flat
through the four lanes and the filter, with the partitions' macros derated for their typical-only views as the top's
are. Every view's pins equal its abstract's (77, 362 and 238 signal pins). The lane's SS view gives
``clk`` to ``out_valid`` 2.6 ps faster than the flow's own view of lane-10, which was written on the layout flow's
extraction. The writer warned that it leaves out path exceptions with ``-through`` or ``-to``. In the engine's
constraints those are the maximum delays between ``clk`` and ``pclk``, whose paths are all inside the engine. The
``area`` of each view is its cells' area (47,046 µm² for the engine), not the outline's.

Sign-off's SS, TT and FF parasitics of each level are one extraction, and the three files are the same.

Read-back
---------

``make handoff-readback`` reads the engine's LEF and Liberty into OpenROAD under a one-engine chip netlist. The
chip's fabric sees ``clk`` 595 ps after the engine's pin at SS, and at FF the figure is scaled with the engine's own
insertion (the midpoint of its Liberty clock-tree delays), which gives 367.2 ps. The APB fabric is balanced to the
engine's ``pclk`` insertion, 49.6 ps at SS and 30.8 ps at FF. Every port group meets its budget at both corners:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - stream input
     - 71.6
     - 202.2
     - 261.9
     - 113.7
   * - stream output
     - 160.4
     - 193.7
     - 323.5
     - 72.6
   * - APB input
     - 4574.6
     - 28.9
     - 4774.1
     - 7.9
   * - APB output
     - 4632.7
     - 234.4
     - 4813.0
     - 109.4

The two closest are hold at FF::

    === stream output hold
      0.0    0.0   clock clk (rise edge)
      3.2    3.2   clock network delay (propagated)
    444.6  447.8 ^ u_engine/m_axis_tdata[14] (uakari_pre)
      0.0    0.0   clock fabric (rise edge)
    367.2  367.2   clock network delay (ideal)
      8.0  375.2   clock uncertainty
             72.6   slack (MET)

    === APB input hold
     30.8   30.8   clock network delay (ideal)
      0.0   30.8 v input external delay
      2.2   33.0 v pwdata[23] (in)
      6.0    6.0   clock network delay (propagated)
     11.1   25.1   library hold time
              7.9   slack (MET)

So the chip's fabric may come at most 72.6 ps later at FF than the 367.2 ps assumed before the stream outputs miss
hold, and with the full 595 ps at FF they would miss by 155 ps. The APB fabric may come at most 7.9 ps earlier at FF
than the engine's ``pclk`` insertion, and with the fabric's clock at the engine's pin, APB inputs would miss hold by
about 23 ps. Both are conditions on the chip's tree, stated in the integration notes.

Not covered
-----------

The views were not used in a chip floorplan or routed against: pin access through the blocked layers, the GDS
merge at the chip, and LVS on the power netlists are untried. The Liberty views are of the functional mode only;
the read-back times the stream and APB ports at SS and FF, not the resets, the scan ports or TT. The Liberty's
``clk`` clock-tree delays (441.3 and 514.0 ps at SS at a sharp edge, early and late) do not match the flat
table's nominal 463.1 to 526.5 ps, and the writer's definition of them was not traced.

Final layouts (lane-11, filter-11, top-30)
------------------------------------------

``make handoff THREADS=6`` ran again on the final layouts, whose flow extraction is now sign-off's, in the shared
build folder. It wrote 44 files in about 8 minutes. The run started at commit 259b240 and the clock tables name
d2b6c11, which another commit reached during the run. That commit and the uncommitted changes in the tree touched
only the README, the layout picture and run records, none of them an input of the tables. The report lines::

    CHECK clock_table PASS SS 465.9 to 522.4 ps (skew 56.5), FF 272.2 to 323.5 ps (skew 51.2) against 595 and 100 ps
    CHECK clock_budget PASS port registers 215.8 to 224.1 ps from the clock port and 469.1 to 480.5 ps from the engine
        pin at SS over 5 instances, 0 misses; port paths inside the partition -23.1 to +37.4 ps flat against block,
        0 negative flat slacks
    SS: 238 signal pins agree in LEF and Liberty; clk insertion 432.9 to 510.0 ps (fabric at 595.0 ps), pclk 71.6 to
        83.4 ps (APB fabric at 77.5 ps)
    FF: 238 signal pins agree in LEF and Liberty; clk insertion 260.7 to 317.1 ps (fabric at 364.6 ps), pclk 43.8 to
        55.7 ps (APB fabric at 49.8 ps)
    READBACK PASS 0 negative slacks over 4 port groups at SS and FF

The pin table is the same as before. Every signal pin count agrees between LEF and Liberty (78 for the lane, one
more than lane-10 for ``round_even``, 362 and 238).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-10, filter-10, top-28
     - lane-11, filter-11, top-30
   * - Liberty ``clk`` insertion, SS
     - 441.3 to 514.0 ps
     - 432.9 to 510.0 ps
   * - Liberty ``clk`` insertion, FF
     - 262.7 to 326.8 ps
     - 260.7 to 317.1 ps
   * - Fabric assumed at FF
     - 367.2 ps
     - 364.6 ps
   * - Liberty ``pclk`` insertion, SS and FF
     - 47.0 to 52.2 ps, 29.0 to 32.7 ps
     - 71.6 to 83.4 ps, 43.8 to 55.7 ps
   * - Stream input, SS setup / FF hold
     - 71.6 / 113.7 ps
     - 54.5 / 120.5 ps
   * - Stream output, SS setup / FF hold
     - 160.4 / 72.6 ps
     - 180.4 / 72.5 ps
   * - APB input, SS hold / FF hold
     - 28.9 / 7.9 ps
     - 14.3 / 5.4 ps
   * - APB output, SS setup / FF hold
     - 4632.7 / 109.4 ps
     - 4392.3 / 106.3 ps
   * - Latest fabric at FF for stream output hold
     - 439.8 ps
     - 437.1 ps

The closest port is still the stream outputs' hold at FF (``m_axis_tdata[5]``), and APB input hold at FF
(``pwdata[1]``) lost 2.5 ps. The midpoint of the ``pclk`` insertion grew from 49.6 to 77.5 ps at SS, which was not
traced to a change in the top's ``pclk`` tree.

Sign-off's report of top-30 in ``build/signoff_uakari_pre`` says FAIL at the time of this run: the gate-level runs on
the final netlist fail on the filter's lane-agreement assertion from one seed, the level check finds the lane's
report failing and the filter's RTL changed since its run, and its record check fails. The hand-off checks
neither. The scan flush, TT and the shift mode were not run on these views.

Clock figures of the views
--------------------------

``make handoff`` ran on lane-11, filter-11 and top-30 from a clean build folder of those layouts into a scratch
folder, with 3 threads, at commit 78b5790 with other work in the tree. It took 7 min 52 s and gave the views and
tables of the section above, figure for figure. The views' ``clk`` clock-tree delays (432.9 to 510.0 ps at SS) were
then traced with OpenSTA sessions on sign-off's netlists and extraction of the three levels and the engine's
functional constraints, each figure being the earliest early and the latest late arrival over the register clock
pins, in four conditions. Only the nominal arrivals at a sharp edge give the Liberty's figures:

.. list-table::
   :header-rows: 1

   * - Condition (ps)
     - SS least
     - SS largest
     - FF least
     - FF largest
   * - Derates, no port driver
     - 411.21
     - 535.26
     - 247.62
     - 332.92
   * - No derates, no port driver
     - 432.85
     - 509.77
     - 260.66
     - 317.06
   * - No derates, BUFx2 at the port
     - 442.67
     - 522.35
     - 265.89
     - 323.46
   * - Derates, BUFx2 at the port
     - 420.54
     - 548.47
     - 252.59
     - 339.64
   * - Liberty (first slew, 0 ps)
     - 432.93
     - 509.96
     - 260.74
     - 317.10
   * - Flat table (late arrivals, BUFx2, no derates)
     - 465.89
     - 522.35
     - 272.24
     - 323.46

The BUFx2 at the port delays the late arrival at each of the 22,722 sinks by the same 12.58 ps at SS and 6.40 ps at
FF. The writer's own session does carry the derates, as its path report shows (``pclk`` reaches ``prdata[10]`` at
1.05 times the nominal 83.1 ps)::

     87.3   87.3   clock network delay (propagated)
      0.0   87.3 ^ u_control.u_apb_slave.prdata[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The writer counts the macros' read clocks: at FF its least figure is the clock pin of store pair 7's second bank,
and without the macros it would be 268.67 ps. The lanes' delay-line write clocks (``wclk``) are no register clocks
and lie inside the range at both corners (441.99 to 465.17 ps early and late at SS), so whether the writer counts
them was not settled. The views' figures exceed the flat measure by 0.02 to 0.19 ps. OpenROAD on the hand-off's
netlists gives 509.772 ps for the largest ``clk`` figure and 71.527 and 83.374 ps for ``pclk`` at SS, as the timer
does on sign-off's netlists, so the residual lies in the writer's evaluation, which was not traced further.

The views keep the writer's figures, since a chip timer needs them indexed by its own slew and the least one early,
and the integration notes give both kinds with the numbers that connect them. ``make clock-table`` now runs one more
flat session a corner (``view_clock.tcl``) on the top's constraints without ``set_driving_cell`` and without
derates, and writes ``tables/clock_views.csv`` with the writer's measure of each ``clk`` and ``pclk`` figure, its
sink, that sink's late arrival and its figure in the flat table. The clock table took 8 min 39 s with the four
sessions (about 2.7 min for a flat session and 1.6 min for a view session), and ``make handoff`` then ran again in
2 min 41 s with the sessions reused and wrote 45 files, ``clock_views.csv`` among them, at commit 7ad2516 with these
changes uncommitted. The read-back compares every Liberty figure with that measure and fails on a difference over
0.5 ps, which is 2.5 times the largest residual above::

    SS clk least: Liberty 432.93 ps, flat at a sharp edge 432.85 ps (early) at u_lane0/unit[9].multiply.u_multiply.
        operand_sum_q[11]$_DFF_P_/CLK, difference +0.08 ps; flat table 465.89 ps at u_store.gen_pair[7].u_pair.
        gen_bank[1].u_bank.u_macro/clk = Liberty 432.93 -0.08 residual +12.58 port driver +21.71 late arrival
        -1.25 other sink
    SS clk largest: Liberty 509.96 ps, flat at a sharp edge 509.77 ps (late) at u_store.gen_pair[5].u_pair.
        read_address_q[3]$_DFF_P_/CLK, difference +0.19 ps; flat table 522.35 ps at u_store.gen_pair[5].u_pair.
        read_address_q[3]$_DFF_P_/CLK = Liberty 509.96 -0.19 residual +12.58 port driver +0.00 late arrival +0.00
        other sink
    READBACK PASS 0 negative slacks over 4 port groups, 0 of 8 Liberty clock figures off the flat measure by more
        than 0.5 ps, at SS and FF

On a copy of the hand-off whose SS Liberty had the first value of the ``clk`` ``max_clock_tree_path`` table edited
from 509.96 to 522.40 ps, the flat table's figure, the read-back failed as it must::

    python3 scripts/handoff/readback.py --handoff <copy> --openroad openroad
    clock figure: SS clk largest: Liberty 522.40 ps against 509.77 ps flat, +12.63 ps over the 0.5 ps tolerance
    READBACK FAIL 0 negative slacks over 4 port groups, 1 of 8 Liberty clock figures off the flat measure by more
        than 0.5 ps, at SS and FF

With the least figure edited from 432.93 to 433.60 ps it failed with ``+0.75 ps over the 0.5 ps tolerance``, and
without ``clock_views.csv`` it stopped with ``READBACK FAIL cannot run: no <copy>/tables/clock_views.csv: the clock
table did not run``.

The ``pclk`` tree of top-30
---------------------------

The ``pclk`` insertion grew between top-28 and top-30 because two APB registers moved into the band. Both layouts
have the same 89 ``pclk`` registers, and no register was added. In top-30, ``prdata[10]`` and ``prdata[21]`` of
``u_control.u_apb_slave`` stand at y = 126.6 µm, in the band's first row, with their ``clk``-side partners
``acknowledge_read_data[10]`` and ``[21]``. The other 87 stand in the south strip (y 3.0 to 11.6 µm), as all 89 did
in top-28. Global placement had left each of these bit slices over ``u_lane2`` (y 58 and 65 µm), between the
register file's read multiplexer in the band (``clamped_count``, ``pixel_ceiling`` and the other sources of the read
data) and the APB block. Legal placement then moved them north rather than south, ``prdata[10]`` by 61.9 µm, which
is the largest displacement that the top's placement log reports::

    max displacement           61.9 u

The tree builder then reached the band with a 170 µm root net and gave every register a third level:

.. list-table::
   :header-rows: 1

   * - ``pclk`` tree
     - top-28
     - top-30
   * - Buffers
     - 4 (BUFx12f)
     - 14 (8 BUFx12f, 6 BUFx6f)
   * - Levels
     - 2
     - 3
   * - Root buffer, lower-left corner
     - (307.0, 3.0) µm
     - (302.5, 11.3) µm
   * - Root net, half perimeter and wire capacitance
     - 50.4 µm, 6.7 fF
     - 169.6 µm, 20.1 fF
   * - Tree nets, half perimeter and wire capacitance
     - 132.7 µm, 26.6 fF
     - 300.8 µm, 40.4 fF
   * - Registers
     - 89, all in the strip
     - 89, two in the band
   * - Arrival at the root buffer's output, SS
     - 19.3 ps
     - 22.7 ps
   * - Arrival at the registers in the strip, SS
     - 49.5 to 51.5 ps
     - 75.6 to 77.0 ps
   * - Arrival at the two registers in the band, SS
     - (in the strip)
     - 83.1 and 83.4 ps
   * - Least and largest insertion, SS
     - 46.2 to 51.5 ps
     - 71.5 to 83.4 ps

The arrivals are nominal at a sharp edge, from OpenSTA on each layout's final netlist. The arrivals and wire
capacitances of top-28 rest on its flow extraction (the router's own at the time), those of top-30 on sign-off's.

The top's clock stage was run again on a copy of top-30's placement up to the tree builder, once as it stands and
once with every ``pclk`` register above the strip put back at its own x before the stage's legal placement. The
first gave the flow's tree exactly (14 buffers, depth 3, the builder's estimate 108.0 to 114.3 ps over 325 µm of
wire), the second a tree of 4 buffers in 2 levels (66.1 to 68.3 ps over 184 µm). That change to
``flow/uakari_pre/clock_tree.tcl`` was not applied to the flow, and its routed result is not known.

The APB input hold at FF lost 2.5 ps in the read-back. The library hold time of its worst port rose from 11.1 ps
(``pwdata[23]``, top-28) to 30.4 ps (``pwdata[1]``, top-30) and the APB fabric, at the midpoint of the view's
insertion, from 30.8 to 49.8 ps. The read-back's clock driver into the engine's ``pclk`` pin (6.0 to 7.6 ps) and
the input wire (2.2 to 1.6 ps) gave up the other 2.2 ps.

Not covered
~~~~~~~~~~~

The TT view's clock figures are not compared, since the clock table has no TT session, and ``pclk`` has no flat
table, so its figures are held against the view session alone. The writer's report in its SS session shows the
path from ``u_store.gen_pair[6].u_pair.read_data[116]`` to ``scan_out[1]`` at -1.4 ps of setup slack without port
drivers. It was not compared with sign-off's timing of the same path.
