Integration notes
=================

The engine (``uakari_pre``) is a hard block of 461.208 × 230.604 µm that the camera processor places eight times,
with sibling engines east and west of each other. Its own level holds the tile store, the pass sequencer, the
stream stages and the APB block. It contains two hardened partitions: the FFT lane (``fft_lane``), placed four
times as ``u_lane0`` to ``u_lane3``, and the filter (``paganin_filter``, placed once as ``u_filter``). These notes
are for the team that integrates the engines. Figures come from the layouts of release 1.3 (lane-13, filter-12 and
top-44, built from commit c6af754) unless they name another run, and the engine's views, clock and port figures from
release 1.4's ECO'd top (clamped-7), which has top-44's cells and places. Each table says which command wrote it.

Tile order for the upstream tiler
---------------------------------

The engine takes a padded 128 × 128 tile in row quads, not in raster order. Beat 128q + x carries the pixels of rows
4q to 4q + 3 at column x, with row 4q in bits 15:0 and row 4q + 3 in bits 63:48. ``s_axis_tlast`` goes on beat 4,095.
The output comes in the same order for the 96 × 96 centre (rows and columns 16 to 111), 2,304 beats, with
``m_axis_tlast`` on the last. Neighbouring tiles overlap by 32 pixels (16 on each side), so a 2,048 × 2,048
projection is 22 × 22 = 484 tiles. The tiler pads the projection's border itself.

Before the first tile, software loads the 1,105-word coefficient table and sets CTRL.RUN. It can also set
PIXEL_CEILING while CTRL.RUN is low, to clamp hot pixels, and read CLAMPED_PIXELS, STATUS.DARK (a tile below the
specified input range) and, from release 1.2, STATUS.CONTRAST (a tile above the specified contrast) after each tile.
A tile with any of the three outside the accuracy conditions is not covered by the accuracy guarantee. See
`Interfaces <interface.rst>`__.

Views
-----

``make handoff``, run after ``make signoff``, writes the views of all three levels to ``build/handoff`` from the
signed-off layouts, and stops if sign-off's extraction of a level is not of that level's final layout. Its
``MANIFEST`` gives every file with its size, digest and the command that made it, and the commit. Nothing in the
folder is committed. The chip needs only the engine's files, and the partitions' are handed over for reviews and ECOs.
The layout flow extracts in OpenROAD with sign-off's settings, so the partitions' own views and every SPEF below are
sign-off's extraction.

Release 1.3 lays out the engine again from sources that hold the CONTRAST flag, so the views of every level come from
``build/LEVEL`` with sign-off's extraction in ``build/signoff_LEVEL``. Release 1.4 keeps the partitions' views and
takes the engine's from the ECO'd top in ``build/uakari_pre_clamped`` with ``build/signoff_uakari_pre_clamped``. The
outline, the ports and the pins are release 1.2.1's. The ``MANIFEST`` opens with one ``database`` line for each level,
which names the layout database and the extraction that the level's views were written from. ``HANDOFF`` sets another
output folder, and ``HANDOFF_TOP_BUILD`` and ``HANDOFF_TOP_SIGNOFF`` name any other top.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - What it is
     - How the chip uses it
   * - GDS
     - ``gds/uakari_pre.gds``, ``gds/fft_lane.gds``, ``gds/paganin_filter.gds``
     - The engine's file is the whole engine, with both partitions merged. The SRAM cells (``fakeram_256x128``,
       ``fakeram_256x64``, ``fakeregfile_64x64``) are empty, since the kit ships them as abstracts only. The merge
       took each standard cell from the kit's file and from each partition's, so a cell's shapes stand up to three
       times, each copy on the others.
     - Merged into the chip's GDS, with the same SRAM placeholders as the chip's other blocks.
   * - LEF
     - ``lef/uakari_pre.lef`` and the partitions'
     - Outline, signal pins on M5, ``VDD`` and ``VSS`` pins on the M8 and M9 straps. Every layer up to M9 is
       blocked over the whole outline.
     - Floorplan, routing to the south edge, and the bump straps' connection to the supply pins.
   * - Liberty
     - ``lib/uakari_pre_slow.lib``, ``_typical.lib``, ``_fast.lib`` and the partitions'
     - One cell at SS, TT or FF, written one corner a session in the functional mode (``scan_en`` and ``test_mode``
       at 0), flat through the partitions on sign-off's extraction, and without port drivers. ``clk`` and ``pclk``
       carry the clock-tree delays. The ``area`` is the cells' area, not the outline's.
     - Chip timing with the engine as one cell.
   * - Netlists
     - ``netlist/uakari_pre_engine.v`` (the engine with both partitions' modules), ``netlist/LEVEL.v`` and
       ``LEVEL.pg.v`` for each level
     - Written from each level's final layout, without fill, tap and decap cells. ``.pg.v`` has the supply
       connections.
     - Gate-level simulation, timing with the SPEF, and LVS.
   * - SPEF
     - ``spef/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef`` for each level
     - Sign-off's extraction. It is one extraction, so the three files of a level are the same.
     - Read for the top, then for each partition under its instances (``read_spef -path u_lane0`` and so on).
   * - SDC
     - ``constraints/LEVEL.func.sdc`` and ``LEVEL.shift.sdc``
     - The constraints each level was signed off with. They source the sign-off tool's ``sdc.tcl`` for the mean
       clock arrival, which the chip's timer needs to read them.
     - The engine's own budgets, for reviews of the engine's timing. The chip times the engine by its Liberty.
   * - Tables
     - ``tables/``
     - The pins, clock insertion, clock budget and port-path tables below, as reStructuredText and CSV.
     - Reviews of the engine's clock and port timing.

Outline and pins
----------------

The outline is 2:1 and was fixed at RTL freeze. Every signal pin is on M5 at the south edge, with ``clk`` at its
midpoint. The input stream and the top's scan pins lie west of it, the output stream and the APB pins east of it,
and each lane's scan input and output stand under that lane. The engine routes signals up to M7, and M8 and M9
carry its power mesh.

Generated by ``make handoff`` from the LEF of lane-13, filter-12 and clamped-7 (release 1.4: top-44, built from
commit c6af754, with the CLAMPED change of commit ac7129d), at commit ac7129d.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - x on the south edge (um)
     - Layer
   * - s_axis_tdata[63:0]
     - input
     - 27.084 to 197.532
     - M5
   * - scan_in[3]
     - input
     - 67.788
     - M5
   * - scan_out[3]
     - output
     - 70.332
     - M5
   * - scan_in[4]
     - input
     - 141.564
     - M5
   * - scan_out[4]
     - output
     - 144.108
     - M5
   * - s_axis_tvalid
     - input
     - 200.076
     - M5
   * - s_axis_tready
     - output
     - 202.620
     - M5
   * - s_axis_tlast
     - input
     - 205.164
     - M5
   * - scan_in[0]
     - input
     - 207.708
     - M5
   * - scan_in[1]
     - input
     - 210.252
     - M5
   * - scan_in[2]
     - input
     - 212.796
     - M5
   * - scan_in[7]
     - input
     - 215.340
     - M5
   * - scan_out[0]
     - output
     - 217.884
     - M5
   * - scan_out[1]
     - output
     - 220.428
     - M5
   * - scan_out[2]
     - output
     - 222.972
     - M5
   * - scan_out[7]
     - output
     - 225.516
     - M5
   * - rst_n
     - input
     - 228.060
     - M5
   * - clk
     - input
     - 230.604
     - M5
   * - m_axis_tdata[63:0]
     - output
     - 231.900 to 313.548
     - M5
   * - m_axis_tvalid
     - output
     - 314.844
     - M5
   * - m_axis_tready
     - input
     - 316.140
     - M5
   * - m_axis_tlast
     - output
     - 317.436
     - M5
   * - pclk
     - input
     - 318.732
     - M5
   * - scan_in[5]
     - input
     - 320.028
     - M5
   * - scan_out[5]
     - output
     - 321.324
     - M5
   * - presetn
     - input
     - 322.620
     - M5
   * - psel
     - input
     - 323.916
     - M5
   * - penable
     - input
     - 325.212
     - M5
   * - pwrite
     - input
     - 326.508
     - M5
   * - paddr[11:0]
     - input
     - 327.804 to 342.060
     - M5
   * - pwdata[31:0]
     - input
     - 343.356 to 383.532
     - M5
   * - prdata[31:0]
     - output
     - 384.828 to 427.596
     - M5
   * - scan_in[6]
     - input
     - 392.604
     - M5
   * - scan_out[6]
     - output
     - 393.900
     - M5
   * - pready
     - output
     - 428.892
     - M5
   * - pslverr
     - output
     - 430.188
     - M5
   * - irq
     - output
     - 431.484
     - M5
   * - scan_en
     - input
     - 432.780
     - M5
   * - test_mode
     - input
     - 434.076
     - M5

Clock
-----

The chip balances every engine and its fabric to 595 ps at SS. To the chip's clock tree, the engine's ``clk`` pin is a
sink with 595 ps of insertion, and the fabric's flops are clocked 595 ps after that pin. Inside the engine every flop
and macro clock pin of release 1.4 (clamped-7) lands 468.8 to 526.9 ps after the pin at SS and 274.9 to 320.2 ps at
FF, with a skew of 58.1 and 45.4 ps (first table below), which leaves 68.1 ps under the cap. The chip should balance
to 595 ps as specified and take the engine's spread from that table.

The Liberty view gives ``clk`` clock-tree delays of 440.9 ps (least) and 514.2 ps (largest) at SS and 260.7 and
313.8 ps at FF. They cover the registers and the macros' clock pins on the same extraction as the flat table, which
also lists the delay lines' write clocks (well inside its range), but they are measured in another way. The view's
tables are indexed by the input slew at the pin, and the figures above are their first entries, at a sharp edge,
while the flat table drives the pin with a BUFx2 as the engine's constraints do. The least figure is also the
earliest early arrival, in which every net carries the low end of its pins' capacitance range, whereas the table
counts late arrivals. Neither carries the constraints' derates. The table below takes the sink behind each figure of
the view and measures it both ways, in the flat sessions of ``make clock-table`` on lane-13, filter-12 and clamped-7
(``clock_views.csv``, and the Liberty's figures from ``make handoff-readback``), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Liberty
     - Flat, sharp edge
     - Sink
     - Same sink, late, sharp edge
     - Same sink in the flat table
     - Flat table
   * - SS least
     - 440.34
     - 440.44
     - clock pin of store pair 6, bank 0
     - 455.64
     - 468.25
     - 468.25
   * - SS largest
     - 513.44
     - 513.49
     - ``u_store.collected_data[66]``
     - 513.49
     - 526.10
     - 526.10
   * - FF least
     - 260.28
     - 260.24
     - clock pin of store pair 6, bank 0
     - 268.07
     - 274.48
     - 274.48
   * - FF largest
     - 313.80
     - 313.80
     - ``u_store.gen_pair[0].u_pair.write_data_q[89]``
     - 313.80
     - 320.21
     - 320.21

The BUFx2 delays each sink by the same 12.6 ps at SS and 6.4 ps at FF. So at SS the flat table's least figure lies
27.9 ps above the view's: 12.6 ps from the driver, 15.2 ps from the late arrival at the same store clock pin, and
0.10 ps by which the flat measure exceeds the view there. A chip timer reads the view at the slew its own driver gives
and adds that driver's delay, as the table does, applies its own derates, and takes the least figure for hold, where
the early arrival belongs. The view's figures lie between 0.10 ps below and 0.04 ps above the flat measure. On top-30
that residual was traced to the writer, since OpenROAD, timing the hand-off's netlists the same way, gave the flat
figures to 0.01 ps (checked on the largest ``clk`` figure and both ``pclk`` figures at SS). This check was not
repeated on later layouts.

At FF the chip's tree shrinks too. We assume that the fabric then lies 357.9 ps after the engine's pin, which is 595
ps scaled as the engine's own insertion scales. The stream outputs keep 80.7 ps of hold there (last table below),
so at FF the fabric must lie no more than 438.6 ps after the engine's pin.

The stream ports are timed inside the engine against its mean arrival, about 490 ps, with 105 ps more input delay
and 105 ps less minimum output delay than the specification's budgets, so outputs hold against a fabric flop at
595 ps. The chip top must still give the stream wires between the engine and the fabric at most 365 ps of input
delay and 410 ps of output delay at SS.

``pclk`` is asynchronous to ``clk``, and every crossing is inside the engine. The Liberty gives ``pclk`` 45.7 to
51.1 ps of insertion at SS and 27.8 to 31.4 ps at FF, and the chip must balance its APB side to that figure. APB
inputs keep 8.0 ps of hold at FF with the APB fabric at the engine's insertion, and a fabric clocked earlier than that
needs hold delay on the APB inputs.

In top-30 the ``pclk`` figures were 71.6 to 83.4 ps at SS, because two of the 89 ``pclk`` registers (``prdata[10]``
and ``prdata[21]`` of the APB block) stood in the band, 120 µm north of the others, and the tree builder gave every
``pclk`` register a third buffer level to reach them. The flow now moves every ``pclk`` register that placement
leaves above the south strip back into it before the clock trees are built, so the tree has two levels again.

The scan inputs on ``clk`` are timed in the functional mode too, since ``scan_en`` is free there. Chains 3 to 7 start
inside the partitions, whose views keep 380 ps of each input path, so the engine gives the chip 300 ps of input delay
on these pins at SS rather than half the period, and scan outputs keep half the period. In shift mode, at 10 ns, every
scan pin has half the shift period.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Arrivals are nominal (no derate) and propagated, counted from the engine's ``clk`` pin, flat across both levels on
sign-off's extraction, in ps. Port registers are the registers whose data comes from a functional input of the
partition or whose output reaches a functional output, and a store pair's registers are the last registers in
front of its two macros.

Generated by ``make clock-table`` from lane-13, filter-12 and clamped-7 (release 1.4: top-44, built from commit
c6af754, with the CLAMPED change of commit ac7129d), with sign-off's extraction, at commit 61e3eb8-dirty.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 7 7 7 7 7 7 7 8

   * - Group
     - Sinks
     - SS min
     - SS mean
     - SS max
     - SS skew
     - FF min
     - FF mean
     - FF max
     - FF skew
     - Result
   * - u_filter
     - 1832
     - 495.6
     - 498.7
     - 517.9
     - 22.2
     - 297.3
     - 300.9
     - 312.8
     - 15.5
     - met
   * - u_lane0
     - 3801
     - 483.5
     - 492.6
     - 497.4
     - 13.9
     - 298.9
     - 303.9
     - 308.8
     - 9.9
     - met
   * - u_lane1
     - 3801
     - 488.4
     - 497.5
     - 502.3
     - 13.9
     - 302.8
     - 307.7
     - 312.7
     - 9.9
     - met
   * - u_lane2
     - 3801
     - 490.2
     - 499.2
     - 504.0
     - 13.9
     - 302.7
     - 307.7
     - 312.7
     - 9.9
     - met
   * - u_lane3
     - 3801
     - 484.7
     - 493.7
     - 498.5
     - 13.9
     - 297.8
     - 302.8
     - 307.8
     - 9.9
     - met
   * - top registers
     - 5863
     - 475.2
     - 502.6
     - 526.9
     - 51.7
     - 286.5
     - 303.8
     - 320.2
     - 33.8
     - met
   * - port registers of u_filter
     - 355
     - 495.6
     - 498.9
     - 501.0
     - 5.3
     - 297.8
     - 301.2
     - 304.4
     - 6.6
     - met
   * - port registers of u_lane0
     - 71
     - 487.4
     - 492.2
     - 495.3
     - 7.9
     - 302.0
     - 305.1
     - 308.2
     - 6.2
     - met
   * - port registers of u_lane1
     - 71
     - 492.3
     - 497.1
     - 500.1
     - 7.9
     - 305.9
     - 309.0
     - 312.0
     - 6.2
     - met
   * - port registers of u_lane2
     - 71
     - 494.0
     - 498.8
     - 501.9
     - 7.9
     - 305.9
     - 309.0
     - 312.0
     - 6.2
     - met
   * - port registers of u_lane3
     - 71
     - 488.5
     - 493.3
     - 496.4
     - 7.9
     - 301.0
     - 304.1
     - 307.1
     - 6.2
     - met
   * - store pair 0 macros
     - 2
     - 470.3
     - 470.4
     - 470.4
     - 0.2
     - 280.3
     - 280.3
     - 280.3
     - 0.1
     - met
   * - store pair 0 registers
     - 150
     - 507.3
     - 512.8
     - 515.4
     - 8.1
     - 307.2
     - 317.7
     - 320.2
     - 13.1
     - met
   * - store pair 1 macros
     - 2
     - 469.3
     - 469.7
     - 470.1
     - 0.9
     - 279.3
     - 279.4
     - 279.6
     - 0.3
     - met
   * - store pair 1 registers
     - 150
     - 507.5
     - 511.9
     - 516.7
     - 9.2
     - 302.5
     - 312.7
     - 316.8
     - 14.3
     - met
   * - store pair 2 macros
     - 2
     - 470.3
     - 470.4
     - 470.5
     - 0.3
     - 279.3
     - 279.5
     - 279.7
     - 0.4
     - met
   * - store pair 2 registers
     - 150
     - 505.8
     - 510.8
     - 516.2
     - 10.4
     - 306.4
     - 311.6
     - 315.8
     - 9.4
     - met
   * - store pair 3 macros
     - 2
     - 473.4
     - 473.9
     - 474.4
     - 1.1
     - 284.0
     - 284.3
     - 284.6
     - 0.6
     - met
   * - store pair 3 registers
     - 150
     - 510.5
     - 511.6
     - 516.1
     - 5.5
     - 307.3
     - 312.5
     - 313.8
     - 6.5
     - met
   * - store pair 4 macros
     - 2
     - 470.5
     - 470.7
     - 470.8
     - 0.3
     - 280.0
     - 280.1
     - 280.3
     - 0.3
     - met
   * - store pair 4 registers
     - 150
     - 505.0
     - 507.5
     - 516.9
     - 11.9
     - 301.5
     - 303.6
     - 307.7
     - 6.2
     - met
   * - store pair 5 macros
     - 2
     - 471.2
     - 471.4
     - 471.6
     - 0.4
     - 281.6
     - 281.7
     - 281.7
     - 0.1
     - met
   * - store pair 5 registers
     - 150
     - 507.3
     - 513.5
     - 514.5
     - 7.2
     - 306.0
     - 311.9
     - 313.3
     - 7.3
     - met
   * - store pair 6 macros
     - 2
     - 468.8
     - 469.0
     - 469.2
     - 0.4
     - 274.9
     - 275.1
     - 275.4
     - 0.6
     - met
   * - store pair 6 registers
     - 150
     - 506.0
     - 512.7
     - 515.3
     - 9.3
     - 302.5
     - 307.2
     - 308.7
     - 6.1
     - met
   * - store pair 7 macros
     - 2
     - 471.8
     - 472.0
     - 472.2
     - 0.5
     - 277.6
     - 277.7
     - 277.9
     - 0.2
     - met
   * - store pair 7 registers
     - 150
     - 508.7
     - 513.6
     - 516.0
     - 7.3
     - 300.8
     - 307.8
     - 311.3
     - 10.4
     - met
   * - coefficient macros
     - 5
     - 509.8
     - 512.3
     - 517.9
     - 8.1
     - 308.2
     - 310.3
     - 312.8
     - 4.6
     - met
   * - delay-line macros (read and write clocks)
     - 8
     - 492.0
     - 497.0
     - 502.3
     - 10.4
     - 302.3
     - 306.3
     - 309.8
     - 7.4
     - met
   * - every sink
     - 22915
     - 468.8
     - 497.7
     - 526.9
     - 58.1
     - 274.9
     - 304.7
     - 320.2
     - 45.4
     - met

Partition clock budget
~~~~~~~~~~~~~~~~~~~~~~

The plan's clock budget puts each partition's port registers 215 to 235 ps after its clock port, and the clock port
250 to 280 ps after the engine's pin, so 465 to 515 ps from the pin. The table gives the range at the port
registers in the partition's own timing (alone) and flat, from the clock port and from the pin, and the largest
gap between the partition alone and flat. The budget holds in all four lane placements. The top's clock aims are
now set in the plan's windows on the late arrival, and the partitions' clock ports come 264.9 to 271.1 ps after the
pin (flat insertion check on top-44). The lanes' port registers come 221.8 to 230.0 ps after their clock port in the
engine, and up to 3.5 ps earlier than alone.

Generated by ``make clock-budget`` from lane-13, filter-12 and clamped-7 (release 1.4: top-44, built from commit
c6af754, with the CLAMPED change of commit ac7129d), with sign-off's extraction, at commit 61e3eb8-dirty.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port registers
     - SS block, port
     - SS flat, port
     - SS flat, pin
     - FF block, port
     - FF flat, port
     - FF flat, pin
     - Block against flat
     - Result
   * - u_filter
     - 355
     - 224.8 to 230.1
     - 223.9 to 229.2
     - 495.6 to 501.0
     - 129.2 to 135.8
     - 129.1 to 135.7
     - 297.8 to 304.4
     - 0.9
     - met
   * - u_lane0
     - 71
     - 225.2 to 233.1
     - 221.8 to 229.6
     - 487.4 to 495.3
     - 138.0 to 144.2
     - 137.0 to 143.1
     - 302.0 to 308.2
     - 3.5
     - met
   * - u_lane1
     - 71
     - 225.2 to 233.1
     - 221.9 to 229.8
     - 492.3 to 500.1
     - 138.0 to 144.2
     - 137.0 to 143.2
     - 305.9 to 312.0
     - 3.3
     - met
   * - u_lane2
     - 71
     - 225.2 to 233.1
     - 223.1 to 231.0
     - 494.0 to 501.9
     - 138.0 to 144.2
     - 137.6 to 143.8
     - 305.9 to 312.0
     - 2.1
     - met
   * - u_lane3
     - 71
     - 225.2 to 233.1
     - 223.1 to 230.9
     - 488.5 to 496.4
     - 138.0 to 144.2
     - 137.6 to 143.8
     - 301.0 to 307.1
     - 2.2
     - met

The port paths' slack alone and flat differs mostly by the top's share: a partition alone counts its ports against
its constraints' budgets, and the top uses less of them. The inside columns give the part of the difference that lies
inside the partition, on the port bit of the flat worst path. The 5 ps that the plan keeps for flat against block
timing (DR-14) holds at FF for every lane input, ``round_even`` among them, for ``advance``, and for every port
group of the filter, whose outputs are now loaded in its constraints with the least load that the engine gives them
(-2.6 to +2.5 ps). It does not hold for the lane outputs, which read up to 10.9 ps worse inside the lane in the
engine than alone at FF: the lane's constraints still load each output with 4 fF, and the engine loads them less, so
the driving cell is faster in the engine. No port path is negative flat. The run record ``runs/clock_budget.rst``
gives each difference over 5 ps.

Generated by ``make clock-budget`` from lane-13, filter-12 and clamped-7 (release 1.4: top-44, built from commit
c6af754, with the CLAMPED change of commit ac7129d), with sign-off's extraction, at commit 61e3eb8-dirty.

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Setup SS block
     - Setup SS flat
     - Setup SS inside
     - Hold SS block
     - Hold SS flat
     - Hold SS inside
     - Hold FF block
     - Hold FF flat
     - Hold FF inside
   * - u_filter
     - control
     - 18.7
     - 381.9
     - -17.6
     - 108.2
     - 274.4
     - +7.0
     - 15.6
     - 119.2
     - +2.5
   * - u_filter
     - advance
     - 11.9
     - 264.5
     - -2.4
     - 158.5
     - 323.5
     - +7.1
     - 10.1
     - 114.1
     - +2.5
   * - u_filter
     - lane data
     - 14.7
     - 134.6
     - -44.3
     - 101.4
     - 337.0
     - +3.7
     - 10.8
     - 167.1
     - -2.7
   * - u_filter
     - coefficient writes
     - 16.5
     - 255.7
     - -27.5
     - 100.4
     - 254.8
     - +5.8
     - 10.1
     - 110.4
     - +2.0
   * - u_filter
     - filter output
     - 24.7
     - 203.1
     - +3.3
     - 101.9
     - 154.4
     - +12.1
     - 14.2
     - 70.1
     - +6.1
   * - u_lane0
     - lane input
     - 27.5
     - 199.7
     - -23.9
     - 92.3
     - 328.0
     - +13.8
     - 7.0
     - 138.1
     - +5.1
   * - u_lane0
     - advance
     - 35.1
     - 166.3
     - -15.4
     - 178.3
     - 456.3
     - +31.9
     - 20.0
     - 172.7
     - +7.3
   * - u_lane0
     - lane output
     - 18.9
     - 134.6
     - -3.0
     - 70.2
     - 331.0
     - -7.1
     - 6.5
     - 165.4
     - -3.9
   * - u_lane1
     - lane input
     - 27.5
     - 265.5
     - -28.8
     - 92.3
     - 264.5
     - +5.8
     - 7.0
     - 109.9
     - +2.4
   * - u_lane1
     - advance
     - 35.1
     - 273.9
     - -5.1
     - 178.3
     - 358.4
     - +10.9
     - 20.0
     - 120.7
     - +3.7
   * - u_lane1
     - lane output
     - 18.9
     - 264.8
     - +28.7
     - 70.2
     - 223.3
     - -27.0
     - 6.5
     - 115.5
     - -12.1
   * - u_lane2
     - lane input
     - 27.5
     - 145.9
     - -10.1
     - 92.3
     - 283.2
     - +5.9
     - 7.0
     - 121.3
     - +2.1
   * - u_lane2
     - advance
     - 35.1
     - 241.5
     - -7.2
     - 178.3
     - 382.7
     - +12.1
     - 20.0
     - 137.7
     - +4.1
   * - u_lane2
     - lane output
     - 18.9
     - 257.9
     - -34.7
     - 70.2
     - 224.1
     - -26.8
     - 6.5
     - 115.6
     - -12.0
   * - u_lane3
     - lane input
     - 27.5
     - 126.5
     - -26.6
     - 92.3
     - 336.6
     - +8.7
     - 7.0
     - 147.0
     - +3.3
   * - u_lane3
     - advance
     - 35.1
     - 175.1
     - -13.5
     - 178.3
     - 448.5
     - +28.4
     - 20.0
     - 172.0
     - +6.2
   * - u_lane3
     - lane output
     - 18.9
     - 148.3
     - +30.6
     - 70.2
     - 293.2
     - -8.0
     - 6.5
     - 148.6
     - -4.0

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` reads the engine's LEF and Liberty into OpenROAD under a one-engine chip netlist and
times the stream ports against the fabric assumed above (595 ps at SS, 364.9 ps at FF) and the APB ports against an
APB fabric at the engine's ``pclk`` insertion, with the specification's budgets: 365 ps in and 410 ps out on the
streams, 5 ns both ways on APB, and a minimum of 0 for hold. Slack in ps:

Generated by ``make handoff-readback`` from the hand-off of lane-13, filter-12 and clamped-7 (release 1.4: top-44,
built from commit c6af754, with the CLAMPED change of commit ac7129d) (commit ac7129d).

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - stream input
     - 72.7
     - 149.8
     - 260.7
     - 88.5
   * - stream output
     - 164.6
     - 187.6
     - 326.9
     - 80.7
   * - APB input
     - 4580.8
     - 24.4
     - 4772.3
     - 8.0
   * - APB output
     - 4598.0
     - 176.5
     - 4768.1
     - 84.2

The read-back also holds each clock-tree figure of the engine's Liberty (least and largest, ``clk`` and ``pclk``, SS
and FF) against the flat sessions' measure of the same figure at a sharp edge and without derates, and fails on a
difference over 0.5 ps. It first checks that the flat measure belongs to the published clock table, and prints the
table's figure as the Liberty's plus the residual and the measured driver, early-against-late and sink offsets of the
table above. On lane-13, filter-12 and clamped-7 the largest difference is 0.10 ps (``clk`` least at SS), as on
top-44, and on release 1.2.1's contrast-13 it was 0.06 ps. The TT view is not compared, and ``pclk`` has no flat
table, so its figures are held against the flat session alone.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time, in any order, and must stay low for at least 16 ``clk`` cycles
and 4 ``pclk`` cycles. Each is synchronized on both edges inside the engine, so the chip need not release them
synchronously. Neither has a timing budget beyond one core period to the synchronizers' first stages.

Test
----

Scan is mux-D and full, in eight chains. ``scan_en`` and ``test_mode`` are 0 in functional use, and the Liberty views
are written with both at 0. In test mode both resets bypass their synchronizers. The chains shift at 100 MHz, the
shift mode's constraints are ``constraints/uakari_pre.shift.sdc``, and the lengths are those the scan flush of
``make scan-flush-uakari_pre`` reported for lane-13, filter-12 and top-44 (every chain flushed in the four-state
simulation and in Verilator with no mismatch and no unknown). The top's ``clk`` chains are ordered by clock branch,
with 12 lock-up latches (``scan_lockup_*``, negative-level latches clocked by the flop before them), which add no
shift cycle. The chain record ``reports/scan.chains`` names each latch and the flops on either side.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Runs through
   * - 0
     - ``clk``
     - 2,948
     - the top's ``clk`` flops under the western taps, 6 lock-up latches
   * - 1
     - ``clk``
     - 2,913
     - the top's ``clk`` flops under the eastern taps, 6 lock-up latches
   * - 2
     - ``pclk``
     - 89
     - the top's ``pclk`` flops
   * - 3 to 6
     - ``clk``
     - 3,799 each
     - ``u_lane0`` to ``u_lane3``
   * - 7
     - ``clk``
     - 1,827
     - ``u_filter``

Spare cells
-----------

The top carries 31 groups of spare cells for metal-only changes, placed with its other cells (the layouts of
release 1.2.1 have none). A group holds two NAND2, two NOR2, two inverters, one AOI22, one OAI22, two AO22 (the
kit's form of a 2:1 multiplexer), two buffers and three scan flops, all regular-threshold, with every input on the
group's own tie-low cell and every output open. The specification's floorplan section gives the mix and the rule for
the places. The partitions have no spares, so a change inside a lane or the filter is not metal-only.

Every spare is named ``spare_<region>_<n>_<cell>_<k>``, and the group's tie cell ``spare_<region>_<n>_tie`` with
its net ``spare_<region>_<n>_low``, so the netlist and the DEF find them by name. Their outputs are open and their
clock and scan pins are tied low, so they change no timing arc, no chain and no figure of the clock tables, while
their area (72.3 µm²) is part of the Liberty ``area`` and of every cell count of the top. To take a cell, a change
picks the nearest group with the kind it needs, cuts the pins it uses from the tie net and wires them on metal and
vias alone. The groups stand as follows.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Names
     - Where
   * - South strip
     - 7
     - ``spare_strip_0`` to ``_6``
     - across the strip, 66 µm apart
   * - Band
     - 8
     - ``spare_band_0`` to ``_7``
     - across the band, 57 µm apart
   * - West and east ends
     - 3 each
     - ``spare_west_end_0`` to ``_2``, ``spare_east_end_0`` to ``_2``
     - in the middle of each end, 37 µm apart from south to north
   * - Pair channels 1 to 6
     - 1 each
     - ``spare_channel_1_0`` to ``spare_channel_6_0``
     - in the middle of the channel's part above the pair's read registers
   * - Pair channels 0 and 7
     - 2 each
     - ``spare_channel_0_0`` and ``_1``, ``spare_channel_7_0`` and ``_1``
     - among the pair's read registers and among its write registers, in their cell regions

On release 1.3's top (top-44) the 31 groups take 72.3 µm², 1.83% of the top's cell area, and the farthest
register is 41.7 µm (Manhattan) from the centre of a complete group, against the specification's 60 µm
(``make check-spares-uakari_pre``).

Release 1.4: CLAMPED on spare cells
-----------------------------------

Release 1.4 adds STATUS[7] CLAMPED and CTRL[5] IRQ_CLAMPED_EN (see `Interfaces <interface.rst>`__) as a metal-only
change on release 1.3's routed top. Software that enables the interrupt learns of a clamped pixel when it happens
instead of reading CLAMPED_PIXELS after each tile, and releases 1.2 and 1.3 read 0 in both bits. Every cell of the
engine keeps its master and place, so the base layers of the three levels are release 1.3's, and only the top's metal
and via layers change. The partitions' views are the same files as release 1.3's.

The change takes 18 cells of two groups: 14 of ``spare_band_4`` (both flops, both NAND2, both NOR2, both AO22, the
AOI22, the OAI22, both inverters and both buffers; its third flop is left) and 4 of ``spare_band_3`` (both NOR2, the
OAI22 and one inverter). The other 29 groups stay complete and unused, and the two used groups keep their other cells
tied as before. With those two out of use, 608 registers of the band are more than 60 µm from a complete group, the
farthest 91.0 µm, so a later metal-only change near the register file must reach farther or use what the two groups
have left. ``spare_band_4_flop_0`` holds CLAMPED and ``spare_band_4_flop_1`` IRQ_CLAMPED_EN. Both are on the register
file's clock leaf ``clknet_leaf_8_clk_registers_pair_4_net`` and on scan chain 1, which now holds 2,915 flops. Their
names stay the spare names in the netlist, the DEF and the GDS. The table of functions and cells, and how the change
was made, are in ``runs/eco_clamped.rst``. ``make handoff`` writes release 1.4's views from the changed top, and
``HANDOFF_TOP=release_1_3 make handoff`` writes release 1.3's into ``build/handoff_release_1_3``.

Power and IR
------------

The engine's IR budget is 2.5% at the top level and 0.5% inside each partition, 3% per rail in total. Its analysis
assumes that the chip feeds the M9 mesh through 16 µm bumps on a 40 µm pitch for each rail, over the engine's M9
straps, which are 1.6 µm wide and repeat every 40 µm for each rail (``VDD`` from x = 31.08 µm, ``VSS`` from
11.08 µm). The M8 straps run east to west every 20 µm for each rail, and both layers are pins in the abstract.
Sign-off measured 0.47% in the lane (lane-13), 0.32% in the filter (filter-12) and 2.26% at the top (2.26% on VSS
and 1.75% on VDD on top-44; 2.30% on release 1.2.1's contrast-13). Macro power for IR is taken as 5 mW for each
256x128, 3 mW for each 256x64 and 2 mW for each 64x64. Sign-off's power estimate for the whole engine at its
activity is 208.4 mW on top-44 (253.5 mW on contrast-13, before the store macros had clock gates of their own), and
20.2 mW for the lane and 37.0 mW for the filter in their own runs.

Typical-only SRAM views
-----------------------

The kit's store, coefficient and delay-line macros have typical timing views only. At SS and FF the engine is timed
with those views and a 10% derate on their cells, so every figure that rests on a macro is an estimate: setup and
hold into and out of the 25 macros, the macros' clock-pin loads in the insertion table, the engine's Liberty views
at SS and FF wherever an arc passes a macro, and the macro power behind the IR figures. The store's clock pins are
kept 35 to 50 ps ahead of the registers that drive them because the macros' 50 ps of hold comes from the same
typical view.
