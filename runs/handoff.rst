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
