Integration notes
=================

The engine (``uakari_pre``) is a hard block of 461.208 × 230.604 µm that the camera processor places eight times,
with sibling engines east and west of each other. Its own level holds the tile store, the pass sequencer, the
stream stages and the APB block. It contains two hardened partitions: the FFT lane (``fft_lane``), placed four
times as ``u_lane0`` to ``u_lane3``, and the filter (``paganin_filter``, placed once as ``u_filter``). These notes
are for the team that integrates the engines. Figures come from the layouts of release 1.0 (lane-11, filter-11 and
top-30), and each table says which command wrote it.

Tile order for the upstream tiler
---------------------------------

The engine takes a padded 128 × 128 tile in row quads, not in raster order. Beat 128q + x carries the pixels of rows
4q to 4q + 3 at column x, with row 4q in bits 15:0 and row 4q + 3 in bits 63:48. ``s_axis_tlast`` goes on beat 4,095.
The output comes in the same order for the 96 × 96 centre (rows and columns 16 to 111), 2,304 beats, with
``m_axis_tlast`` on the last. Neighbouring tiles overlap by 32 pixels (16 on each side), so a 2,048 × 2,048
projection is 22 × 22 = 484 tiles. The tiler pads the projection's border itself.

Before the first tile, software loads the 1,105-word coefficient table and sets CTRL.RUN. It can also set
PIXEL_CEILING while CTRL.RUN is low, to clamp hot pixels, and read CLAMPED_PIXELS and STATUS.DARK (a tile below the
specified input range) after each tile. See :doc:`interface`.

Views
-----

``make handoff``, run after ``make signoff``, writes the views of all three levels to ``build/handoff`` from the
signed-off layouts, and stops if sign-off's extraction of a level is not of that level's final layout. Its
``MANIFEST`` gives every file with its size, digest and the command that made it, and the commit. Nothing in the
folder is committed. The chip needs only the engine's files, and the partitions' are handed over for reviews and ECOs.
The layout flow extracts in OpenROAD with sign-off's settings, so the partitions' own views and every SPEF below are
sign-off's extraction.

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

Generated by ``make handoff`` from the LEF of lane-11 and filter-11 (built from commit 7c3bc4e) and top-30 (built
from commit febb4e7), at commit 259b240-dirty.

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

The chip balances every engine and its fabric to 595 ps at SS. To the chip's clock tree, the engine's ``clk`` pin
is a sink with 595 ps of insertion, and the fabric's flops are clocked 595 ps after that pin. Inside the engine
every flop and macro clock pin lands 465.9 to 522.4 ps after the pin at SS and 272.2 to 323.5 ps at FF, with a skew
of 56.5 and 51.2 ps (first table below), which leaves 72.6 ps under the cap. The chip should balance to 595 ps as
specified and take the engine's spread from that table.

The Liberty view gives ``clk`` clock-tree delays of 432.9 ps (least) and 510.0 ps (largest) at SS and 260.7 and
317.1 ps at FF. They cover the registers and the macros' read clocks on the same extraction as the flat table, which
also lists the delay lines' write clocks (well inside its range), but they are measured in another way. The view's
tables are indexed by the input slew at the pin, and the figures above are their first entries, at a sharp edge,
while the flat table drives the pin with a BUFx2 as the engine's constraints do. The least figure is also the
earliest early arrival, in which every net carries the low end of its pins' capacitance range, whereas the table
counts late arrivals. Neither carries the constraints' derates. The table below takes the sink behind each figure of
the view and measures it both ways, in the flat sessions of ``make clock-table`` on lane-11, filter-11 and top-30
(``clock_views.csv``), in ps:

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
     - 432.93
     - 432.85
     - ``u_lane0/unit[9].multiply.u_multiply.operand_sum_q[11]``
     - 454.56
     - 467.14
     - 465.89
   * - SS largest
     - 509.96
     - 509.77
     - ``u_store.gen_pair[5].u_pair.read_address_q[3]``
     - 509.77
     - 522.35
     - 522.35
   * - FF least
     - 260.74
     - 260.66
     - clock pin of store pair 7, bank 1
     - 265.84
     - 272.24
     - 272.24
   * - FF largest
     - 317.10
     - 317.06
     - ``u_store.gen_pair[0].u_pair.write_data_q[16]``
     - 317.06
     - 323.46
     - 323.46

The BUFx2 delays each of the 22,722 sinks by the same 12.6 ps at SS and 6.4 ps at FF. So at SS the flat table's
least figure lies 33.0 ps above the view's: 12.6 ps from the driver and 21.7 ps from the late arrival at the lane
register, less 1.3 ps because a store clock pin is the table's earliest sink. A chip timer reads the view at the
slew its own driver gives and adds that driver's delay, as the table does, applies its own derates, and takes the
least figure for hold, where the early arrival belongs. The view's figures exceed the flat measure by 0.02 to 0.19
ps. That residual lies in the writer, since OpenROAD, timing the hand-off's netlists the same way, gives the flat
figures to 0.01 ps (checked on the largest ``clk`` figure and both ``pclk`` figures at SS).

At FF the chip's tree shrinks too. We assume that the fabric then lies 364.6 ps after the engine's pin, which is 595
ps scaled as the engine's own insertion scales. The stream outputs keep 72.5 ps of hold there (last table below),
so at FF the fabric must lie no more than 437.1 ps after the engine's pin.

The stream ports are timed inside the engine against its mean arrival, about 490 ps, with 105 ps more input delay
and 105 ps less minimum output delay than the specification's budgets, so outputs hold against a fabric flop at
595 ps. The chip top must still give the stream wires between the engine and the fabric at most 365 ps of input
delay and 410 ps of output delay at SS.

``pclk`` is asynchronous to ``clk``, and every crossing is inside the engine. The Liberty gives ``pclk`` 71.6 to
83.4 ps of insertion at SS and 43.8 to 55.7 ps at FF, and the chip must balance its APB side to that figure. APB
inputs keep 5.4 ps of hold at FF with the APB fabric at the engine's insertion, and a fabric clocked earlier than that
needs hold delay on the APB inputs.

The ``pclk`` figures at SS lie 24.6 and 31.2 ps above those of top-28 (47.0 to 52.2 ps) because two of the 89
``pclk`` registers, ``prdata[10]`` and ``prdata[21]`` of the APB block, stand in the band, 120 µm north of the
others in the south strip. Global placement left them over ``u_lane2``, between the register file's read multiplexer
in the band and the APB block, and legal placement then moved them 62 µm north. The tree builder spans 170 µm from
its root to reach them and gives every ``pclk`` register three buffer levels instead of two (14 buffers instead of
4), so the 87 registers in the strip come about 25 ps later too, and the two in the band set the largest figure.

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

Generated by ``make clock-table`` from lane-11 and filter-11 (built from commit 7c3bc4e) and top-30 (built from
commit febb4e7), with sign-off's extraction, at commit d2b6c11-dirty.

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
     - 480.1
     - 483.2
     - 504.1
     - 24.1
     - 286.4
     - 289.0
     - 304.2
     - 17.8
     - met
   * - u_lane0
     - 3801
     - 465.9
     - 470.9
     - 474.5
     - 8.6
     - 286.5
     - 291.3
     - 294.7
     - 8.2
     - met
   * - u_lane1
     - 3801
     - 468.1
     - 473.1
     - 476.7
     - 8.6
     - 287.8
     - 292.6
     - 296.0
     - 8.2
     - met
   * - u_lane2
     - 3801
     - 471.5
     - 476.5
     - 480.1
     - 8.6
     - 288.1
     - 292.9
     - 296.4
     - 8.2
     - met
   * - u_lane3
     - 3801
     - 471.5
     - 476.6
     - 480.2
     - 8.6
     - 288.2
     - 293.0
     - 296.4
     - 8.2
     - met
   * - top registers
     - 5670
     - 474.7
     - 497.1
     - 522.4
     - 47.7
     - 284.2
     - 301.7
     - 323.5
     - 39.2
     - met
   * - port registers of u_filter
     - 355
     - 480.5
     - 483.0
     - 485.5
     - 5.0
     - 286.6
     - 289.3
     - 293.1
     - 6.4
     - met
   * - port registers of u_lane0
     - 71
     - 469.1
     - 470.5
     - 471.4
     - 2.3
     - 288.5
     - 290.2
     - 292.9
     - 4.5
     - met
   * - port registers of u_lane1
     - 71
     - 471.3
     - 472.7
     - 473.6
     - 2.3
     - 289.8
     - 291.5
     - 294.2
     - 4.5
     - met
   * - port registers of u_lane2
     - 71
     - 474.7
     - 476.1
     - 477.0
     - 2.3
     - 290.1
     - 291.8
     - 294.6
     - 4.5
     - met
   * - port registers of u_lane3
     - 71
     - 474.8
     - 476.2
     - 477.1
     - 2.3
     - 290.1
     - 291.9
     - 294.6
     - 4.5
     - met
   * - store pair 0 macros
     - 2
     - 469.4
     - 469.5
     - 469.6
     - 0.2
     - 275.9
     - 276.0
     - 276.1
     - 0.2
     - met
   * - store pair 0 registers
     - 150
     - 510.6
     - 513.9
     - 520.4
     - 9.8
     - 306.9
     - 315.5
     - 323.5
     - 16.5
     - met
   * - store pair 1 macros
     - 2
     - 471.2
     - 471.4
     - 471.7
     - 0.5
     - 277.6
     - 277.8
     - 278.1
     - 0.4
     - met
   * - store pair 1 registers
     - 150
     - 503.2
     - 512.8
     - 521.0
     - 17.9
     - 303.8
     - 310.6
     - 318.5
     - 14.7
     - met
   * - store pair 2 macros
     - 2
     - 469.3
     - 469.6
     - 469.8
     - 0.4
     - 281.4
     - 281.6
     - 281.8
     - 0.4
     - met
   * - store pair 2 registers
     - 150
     - 502.7
     - 509.6
     - 514.6
     - 11.9
     - 310.5
     - 312.7
     - 314.4
     - 3.9
     - met
   * - store pair 3 macros
     - 2
     - 472.0
     - 472.1
     - 472.2
     - 0.2
     - 275.9
     - 276.0
     - 276.1
     - 0.1
     - met
   * - store pair 3 registers
     - 150
     - 502.9
     - 509.7
     - 512.4
     - 9.4
     - 304.0
     - 307.9
     - 309.3
     - 5.3
     - met
   * - store pair 4 macros
     - 2
     - 468.8
     - 469.8
     - 470.7
     - 1.9
     - 279.1
     - 280.0
     - 280.8
     - 1.7
     - met
   * - store pair 4 registers
     - 150
     - 506.6
     - 508.6
     - 515.8
     - 9.2
     - 303.5
     - 307.8
     - 311.6
     - 8.1
     - met
   * - store pair 5 macros
     - 2
     - 470.6
     - 472.2
     - 473.8
     - 3.3
     - 274.4
     - 275.8
     - 277.3
     - 2.9
     - met
   * - store pair 5 registers
     - 150
     - 508.1
     - 510.7
     - 522.4
     - 14.3
     - 307.1
     - 309.9
     - 322.8
     - 15.7
     - met
   * - store pair 6 macros
     - 2
     - 468.5
     - 468.9
     - 469.2
     - 0.7
     - 274.4
     - 274.7
     - 275.0
     - 0.6
     - met
   * - store pair 6 registers
     - 150
     - 499.5
     - 513.4
     - 517.1
     - 17.6
     - 297.5
     - 311.7
     - 315.6
     - 18.1
     - met
   * - store pair 7 macros
     - 2
     - 465.9
     - 466.4
     - 466.8
     - 0.9
     - 272.2
     - 272.7
     - 273.1
     - 0.8
     - met
   * - store pair 7 registers
     - 150
     - 509.6
     - 511.5
     - 519.9
     - 10.3
     - 309.4
     - 316.2
     - 320.4
     - 11.0
     - met
   * - coefficient macros
     - 5
     - 501.7
     - 502.9
     - 504.1
     - 2.5
     - 301.4
     - 302.6
     - 304.2
     - 2.7
     - met
   * - delay-line macros (read and write clocks)
     - 8
     - 472.1
     - 475.6
     - 478.0
     - 5.9
     - 292.5
     - 293.8
     - 294.5
     - 2.0
     - met
   * - every sink
     - 22722
     - 465.9
     - 480.7
     - 522.4
     - 56.5
     - 272.2
     - 294.4
     - 323.5
     - 51.2
     - met

Partition clock budget
~~~~~~~~~~~~~~~~~~~~~~

The plan's clock budget puts each partition's port registers 215 to 235 ps after its clock port, and the clock port
250 to 280 ps after the engine's pin, so 465 to 515 ps from the pin. The table gives the range at the port
registers in the partition's own timing (alone) and flat, from the clock port and from the pin, and the largest
gap between the partition alone and flat. The budget holds in all four lane placements. The top's clock aims are
now set in the plan's windows on the late arrival, and the partitions' clock ports come 253.3 to 258.8 ps after the
pin. The lanes' port registers come 215.8 to 218.3 ps after their clock port in the engine, 0.8 ps inside the
window's lower edge, and up to 3.5 ps earlier than alone.

Generated by ``make clock-budget`` from lane-11 and filter-11 (built from commit 7c3bc4e) and top-30 (built from
commit febb4e7), with sign-off's extraction, at commit d2b6c11-dirty.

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
     - 225.0 to 230.0
     - 224.1 to 229.1
     - 480.5 to 485.5
     - 129.0 to 135.5
     - 129.0 to 135.4
     - 286.6 to 293.1
     - 0.9
     - met
   * - u_lane0
     - 71
     - 219.3 to 221.6
     - 215.8 to 218.1
     - 469.1 to 471.4
     - 132.8 to 137.3
     - 131.7 to 136.2
     - 288.5 to 292.9
     - 3.5
     - met
   * - u_lane1
     - 71
     - 219.3 to 221.6
     - 215.8 to 218.1
     - 471.3 to 473.6
     - 132.8 to 137.3
     - 131.7 to 136.2
     - 289.8 to 294.2
     - 3.4
     - met
   * - u_lane2
     - 71
     - 219.3 to 221.6
     - 216.0 to 218.3
     - 474.7 to 477.0
     - 132.8 to 137.3
     - 131.8 to 136.3
     - 290.1 to 294.6
     - 3.2
     - met
   * - u_lane3
     - 71
     - 219.3 to 221.6
     - 216.0 to 218.3
     - 474.8 to 477.1
     - 132.8 to 137.3
     - 131.8 to 136.2
     - 290.1 to 294.6
     - 3.3
     - met

The port paths' slack alone and flat differs mostly by the top's share: a partition alone counts its ports against
its constraints' budgets, and the top uses less of them. The inside columns give the part of the difference that
lies inside the partition, on the port bit of the flat worst path. The 5 ps that the plan keeps for flat against
block timing (DR-14) holds at FF for every lane port, the new ``round_even`` input among them. The filter's outputs
read up to 10.4 ps worse inside the filter in the engine than alone at FF, because its constraints load each output
with 4 fF and the engine loads them less, and its lane data up to 6.7 ps worse, from the clock's variation across
two taps (DR-13). Both are
carried by the top's share, and no port path is negative flat. The run record ``runs/clock_budget.rst`` explains
each difference over 5 ps.

Generated by ``make clock-budget`` from lane-11 and filter-11 (built from commit 7c3bc4e) and top-30 (built from
commit febb4e7), with sign-off's extraction, at commit d2b6c11-dirty.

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
     - 27.0
     - 381.7
     - -5.5
     - 99.0
     - 290.9
     - +11.6
     - 12.2
     - 132.3
     - +2.9
   * - u_filter
     - advance
     - 17.7
     - 261.9
     - -2.6
     - 135.5
     - 307.7
     - +6.6
     - 13.6
     - 126.6
     - +2.3
   * - u_filter
     - lane data
     - 21.5
     - 149.3
     - -19.6
     - 94.4
     - 327.2
     - -8.6
     - 10.6
     - 159.7
     - -6.7
   * - u_filter
     - coefficient writes
     - 22.1
     - 393.3
     - -2.3
     - 97.4
     - 264.9
     - +6.3
     - 10.4
     - 120.8
     - +2.2
   * - u_filter
     - filter output
     - 22.2
     - 175.1
     - +33.6
     - 100.7
     - 141.1
     - +5.1
     - 15.6
     - 64.0
     - -8.3
   * - u_lane0
     - lane input
     - 17.0
     - 202.3
     - +0.4
     - 93.0
     - 327.8
     - +10.7
     - 9.1
     - 153.5
     - +3.9
   * - u_lane0
     - advance
     - 36.2
     - 119.1
     - -2.4
     - 175.8
     - 498.5
     - +8.8
     - 18.1
     - 208.0
     - +3.7
   * - u_lane0
     - lane output
     - 30.2
     - 149.3
     - +5.7
     - 69.8
     - 392.9
     - -1.8
     - 1.4
     - 193.9
     - -0.8
   * - u_lane1
     - lane input
     - 17.0
     - 324.9
     - -2.3
     - 93.0
     - 266.5
     - +8.8
     - 9.1
     - 111.1
     - +3.2
   * - u_lane1
     - advance
     - 36.2
     - 165.8
     - -4.5
     - 175.8
     - 457.1
     - +10.5
     - 18.1
     - 177.7
     - +3.7
   * - u_lane1
     - lane output
     - 30.2
     - 237.4
     - +7.9
     - 69.8
     - 327.2
     - +6.1
     - 1.4
     - 159.7
     - +1.9
   * - u_lane2
     - lane input
     - 17.0
     - 168.3
     - -1.6
     - 93.0
     - 310.3
     - +10.7
     - 9.1
     - 126.4
     - +3.8
   * - u_lane2
     - advance
     - 36.2
     - 150.1
     - -2.4
     - 175.8
     - 470.6
     - +8.7
     - 18.1
     - 182.3
     - +3.3
   * - u_lane2
     - lane output
     - 30.2
     - 227.4
     - +7.5
     - 69.8
     - 224.4
     - -3.7
     - 1.4
     - 111.4
     - -3.3
   * - u_lane3
     - lane input
     - 17.0
     - 145.9
     - -3.5
     - 93.0
     - 389.7
     - +8.0
     - 9.1
     - 174.3
     - +2.9
   * - u_lane3
     - advance
     - 36.2
     - 74.4
     - +0.7
     - 175.8
     - 538.7
     - +6.0
     - 18.1
     - 230.2
     - +2.3
   * - u_lane3
     - lane output
     - 30.2
     - 152.9
     - +5.7
     - 69.8
     - 282.9
     - +4.7
     - 1.4
     - 141.2
     - +0.1

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` reads the engine's LEF and Liberty into OpenROAD under a one-engine chip netlist and
times the stream ports against the fabric assumed above (595 ps at SS, 364.6 ps at FF) and the APB ports against an
APB fabric at the engine's ``pclk`` insertion, with the specification's budgets: 365 ps in and 410 ps out on the
streams, 5 ns both ways on APB, and a minimum of 0 for hold. Slack in ps:

Generated by ``make handoff-readback`` from the hand-off of lane-11 and filter-11 (built from commit 7c3bc4e) and
top-30 (built from commit febb4e7) (commit 259b240-dirty).

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - stream input
     - 54.5
     - 195.6
     - 241.2
     - 120.5
   * - stream output
     - 180.4
     - 191.5
     - 299.8
     - 72.5
   * - APB input
     - 4603.2
     - 14.3
     - 4787.9
     - 5.4
   * - APB output
     - 4392.3
     - 233.0
     - 4690.9
     - 106.3

The read-back also holds each clock-tree figure of the engine's Liberty (least and largest, ``clk`` and ``pclk``, SS
and FF) against the flat sessions' measure of the same figure at a sharp edge and without derates, and fails on a
difference over 0.5 ps. It first checks that the flat measure belongs to the published clock table, and prints the
table's figure as the Liberty's plus the measured driver, early-against-late and sink offsets of the table above. On
lane-11, filter-11 and top-30 the largest difference is 0.19 ps (``clk`` largest at SS). The TT view is not compared,
and ``pclk`` has no flat table, so its figures are held against the flat session alone.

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
``make signoff`` reported for lane-11, filter-11 and top-30 (every chain flushed with no mismatch and no unknown).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Runs through
   * - 0
     - ``clk``
     - 2,834
     - the west half of the top's ``clk`` flops
   * - 1
     - ``clk``
     - 2,836
     - the east half of the top's ``clk`` flops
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

Power and IR
------------

The engine's IR budget is 2.5% at the top level and 0.5% inside each partition, 3% per rail in total. Its analysis
assumes that the chip feeds the M9 mesh through 16 µm bumps on a 40 µm pitch for each rail, over the engine's M9
straps, which are 1.6 µm wide and repeat every 40 µm for each rail (``VDD`` from x = 31.08 µm, ``VSS`` from
11.08 µm). The M8 straps run east to west every 20 µm for each rail, and both layers are pins in the abstract.
Sign-off measured 2.27% at the top (top-30), 0.47% in the lane (lane-11) and 0.32% in the filter (filter-11). Macro
power for IR is taken as 5 mW for each 256x128, 3 mW for each 256x64 and 2 mW for each 64x64. Sign-off's power
estimate for the whole engine at its activity is 253.3 mW, and 19.8 mW for the lane and 37.1 mW for the filter in
their own runs.

Typical-only SRAM views
-----------------------

The kit's store, coefficient and delay-line macros have typical timing views only. At SS and FF the engine is timed
with those views and a 10% derate on their cells, so every figure that rests on a macro is an estimate: setup and
hold into and out of the 25 macros, the macros' clock-pin loads in the insertion table, the engine's Liberty views
at SS and FF wherever an arc passes a macro, and the macro power behind the IR figures. The store's clock pins are
kept 35 to 50 ps ahead of the registers that drive them because the macros' 50 ps of hold comes from the same
typical view.
