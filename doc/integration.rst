Integration notes
=================

The engine (``uakari_pre``) is a hard block of 461.208 × 230.604 µm that the camera processor places eight times,
with sibling engines east and west of each other. Its own level holds the tile store, the pass sequencer, the
stream stages and the APB block. It contains two hardened partitions: the FFT lane (``fft_lane``), placed four
times as ``u_lane0`` to ``u_lane3``, and the filter (``paganin_filter``, placed once as ``u_filter``). These notes
are for the team that integrates the engines. Figures come from the layouts of release 1.5 unless they name another
run. These are the partitions lane-13 and filter-12, as in release 1.3, and top-46, the top laid out again for
release 1.5. Each table says which command wrote it.

Tile order for the upstream tiler
---------------------------------

The engine takes a padded 128 × 128 tile in row quads, not in raster order. Beat 128q + x carries the pixels of rows
4q to 4q + 3 at column x, with row 4q in bits 15:0 and row 4q + 3 in bits 63:48. ``s_axis_tlast`` goes on beat 4,095.
The output comes in the same order for the 96 × 96 centre (rows and columns 16 to 111), 2,304 beats, with
``m_axis_tlast`` on the last. Neighbouring tiles overlap by 32 pixels (16 on each side), so a 2,048 × 2,048
projection is 22 × 22 = 484 tiles. The tiler pads the projection's border itself.

Before the first tile, software loads the 1,105-word coefficient table and sets CTRL.RUN. It can also set
PIXEL_CEILING while CTRL.RUN is low, to clamp hot pixels, and read CLAMPED_PIXELS, STATUS.DARK (s_2 of 6 or more) and
STATUS.CONTRAST (P above 18·m, or m = 0) after each tile. Tiles that set DARK or CONTRAST were
the furthest off in the model's runs, but the engine guarantees no accuracy for any tile, and a tile with every flag
clear can be hundreds of LSB rms off (Accuracy section of the specification). The registers are given in the
Registers section of Interfaces.

Views
-----

``make handoff``, run after ``make signoff``, writes the views of all three levels to ``build/handoff`` from the
signed-off layouts, and stops if sign-off's extraction of a level is not of that level's final layout. Its
``MANIFEST`` gives every file with its size, digest and the command that made it, and the commit. Nothing in the
folder is committed. The chip needs only the engine's files, and the partitions' are handed over for reviews and ECOs.
The layout flow extracts in OpenROAD with sign-off's settings, so the partitions' own views and every SPEF below are
sign-off's extraction.

Release 1.5's partitions are release 1.3's, so their views come from ``build/fft_lane`` and ``build/paganin_filter``
with sign-off's extraction in ``build/signoff_fft_lane`` and ``build/signoff_paganin_filter``. The engine's views come
from its own layout in ``build/uakari_pre_1_5`` with sign-off's extraction in ``build/signoff_uakari_pre_1_5``. The
outline, the ports and the pins are the same as in release 1.3. The ``MANIFEST`` opens with one ``database`` line for
each level, which names the layout database and the extraction that the level's views were written from.
``HANDOFF`` sets another output folder, and ``HANDOFF_TOP_BUILD`` and ``HANDOFF_TOP_SIGNOFF`` name any other top.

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

Generated by ``make handoff`` from the LEF of lane-13, filter-12 and top-46 (release 1.5), at commit 8ec1ab5.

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
and macro clock pin of top-46 lands 466.7 to 520.2 ps after the pin at SS and 276.6 to 323.0 ps at FF, with a skew of
53.5 and 46.4 ps (first table below), which leaves 74.8 ps under the cap. The chip should balance to 595 ps as
specified and take the engine's spread from that table.

The Liberty view gives ``clk`` clock-tree delays of 438.8 ps (least) and 507.7 ps (largest) at SS and 262.3 and
316.6 ps at FF. They cover the registers and the macros' clock pins on the same extraction as the flat table, which
also lists the delay lines' write clocks (well inside its range), but they are measured in another way. The view's
tables are indexed by the input slew at the pin, and the figures above are their first entries, at a sharp edge,
while the flat table drives the pin with a BUFx2 as the engine's constraints do. The least figure is also the
earliest early arrival, in which every net carries the low end of its pins' capacitance range, whereas the table
counts late arrivals. Neither carries the constraints' derates. The table below takes the sink behind each figure of
the view and measures it both ways, in the flat sessions of ``make clock-table`` on lane-13, filter-12 and top-46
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
     - 438.75
     - 438.90
     - clock pin of store pair 7, bank 1
     - 454.12
     - 466.71
     - 466.71
   * - SS largest
     - 507.67
     - 507.64
     - ``u_store.gen_pair[7].u_pair.advance_q``
     - 507.64
     - 520.23
     - 520.23
   * - FF least
     - 262.32
     - 262.29
     - clock pin of store pair 6, bank 1
     - 270.23
     - 276.63
     - 276.63
   * - FF largest
     - 316.65
     - 316.64
     - ``u_store.gen_pair[5].u_pair.read_done[1]``
     - 316.64
     - 323.04
     - 323.04

The BUFx2 delays each sink by the same 12.6 ps at SS and 6.4 ps at FF. So at SS the flat table's least figure lies
28.0 ps above the view's: 12.6 ps from the driver, 15.2 ps from the late arrival at the same store clock pin, and
0.15 ps by which the flat measure exceeds the view there. A chip timer reads the view at the slew its own driver gives
and adds that driver's delay, as the table does, applies its own derates, and takes the least figure for hold, where
the early arrival belongs. The view's figures lie between 0.15 ps below and 0.03 ps above the flat measure. The
residual comes from the Liberty writer, since on top-30 OpenROAD, timing the hand-off's netlists the same way, gave
the flat figures to 0.01 ps (checked on the largest ``clk`` figure and both ``pclk`` figures at SS). That comparison
was not repeated on later layouts.

At FF the chip's tree shrinks too. We assume that the fabric then lies 364.0 ps after the engine's pin, which is 595
ps scaled as the engine's own insertion scales. The stream outputs keep 68.6 ps of hold there (last table below),
so at FF the fabric must lie no more than 432.6 ps after the engine's pin.

The stream ports are timed inside the engine against its mean arrival, about 490 ps, with 105 ps more input delay
and 105 ps less minimum output delay than the specification's budgets, so outputs hold against a fabric flop at
595 ps. The chip top must still give the stream wires between the engine and the fabric at most 365 ps of input
delay and 410 ps of output delay at SS.

``pclk`` is asynchronous to ``clk``, and every crossing is inside the engine. The Liberty gives ``pclk`` 44.3 to
50.2 ps of insertion at SS and 27.1 to 30.1 ps at FF, and the chip must balance its APB side to that figure. APB
inputs keep 7.3 ps of hold at FF with the APB fabric at the engine's insertion, and a fabric clocked earlier than that
needs hold delay on the APB inputs. The ``pclk`` tree has two buffer levels because the flow moves every ``pclk``
register that placement leaves above the south strip back into it before the clock trees are built. A register
left in the band would cost every ``pclk`` register a third level.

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

Generated by ``make clock-table`` from lane-13, filter-12 and top-46 (release 1.5), with sign-off's extraction, at
commit 8ec1ab5.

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
     - 297.9
     - 301.5
     - 313.4
     - 15.5
     - met
   * - u_lane0
     - 3801
     - 483.8
     - 492.9
     - 497.7
     - 13.9
     - 298.9
     - 303.9
     - 308.8
     - 9.9
     - met
   * - u_lane1
     - 3801
     - 491.1
     - 500.2
     - 505.0
     - 13.9
     - 304.4
     - 309.4
     - 314.4
     - 9.9
     - met
   * - u_lane2
     - 3801
     - 492.0
     - 501.0
     - 505.8
     - 13.9
     - 304.1
     - 309.1
     - 314.0
     - 9.9
     - met
   * - u_lane3
     - 3801
     - 484.2
     - 493.2
     - 498.0
     - 13.9
     - 297.7
     - 302.7
     - 307.6
     - 9.9
     - met
   * - top registers
     - 5863
     - 473.8
     - 502.5
     - 520.2
     - 46.4
     - 284.8
     - 304.7
     - 323.0
     - 38.2
     - met
   * - port registers of u_filter
     - 355
     - 495.6
     - 498.9
     - 501.0
     - 5.3
     - 298.4
     - 301.8
     - 305.0
     - 6.6
     - met
   * - port registers of u_lane0
     - 71
     - 487.7
     - 492.5
     - 495.5
     - 7.9
     - 302.0
     - 305.1
     - 308.2
     - 6.2
     - met
   * - port registers of u_lane1
     - 71
     - 495.0
     - 499.8
     - 502.9
     - 7.9
     - 307.5
     - 310.7
     - 313.7
     - 6.2
     - met
   * - port registers of u_lane2
     - 71
     - 495.8
     - 500.6
     - 503.7
     - 7.9
     - 307.2
     - 310.3
     - 313.4
     - 6.2
     - met
   * - port registers of u_lane3
     - 71
     - 488.0
     - 492.8
     - 495.9
     - 7.9
     - 300.8
     - 303.9
     - 307.0
     - 6.2
     - met
   * - store pair 0 macros
     - 2
     - 472.5
     - 472.9
     - 473.2
     - 0.7
     - 283.7
     - 283.9
     - 284.2
     - 0.5
     - met
   * - store pair 0 registers
     - 150
     - 509.7
     - 514.6
     - 515.9
     - 6.2
     - 306.4
     - 310.1
     - 315.5
     - 9.1
     - met
   * - store pair 1 macros
     - 2
     - 468.4
     - 468.5
     - 468.6
     - 0.1
     - 278.2
     - 278.3
     - 278.4
     - 0.2
     - met
   * - store pair 1 registers
     - 150
     - 508.2
     - 509.9
     - 515.9
     - 7.7
     - 309.5
     - 311.9
     - 317.6
     - 8.1
     - met
   * - store pair 2 macros
     - 2
     - 469.8
     - 469.9
     - 469.9
     - 0.1
     - 280.6
     - 280.7
     - 280.8
     - 0.2
     - met
   * - store pair 2 registers
     - 150
     - 504.0
     - 506.1
     - 513.2
     - 9.2
     - 308.6
     - 310.7
     - 316.4
     - 7.8
     - met
   * - store pair 3 macros
     - 2
     - 472.3
     - 472.8
     - 473.3
     - 1.0
     - 282.8
     - 283.0
     - 283.2
     - 0.4
     - met
   * - store pair 3 registers
     - 150
     - 505.0
     - 513.6
     - 515.8
     - 10.8
     - 299.6
     - 307.1
     - 309.6
     - 10.0
     - met
   * - store pair 4 macros
     - 2
     - 470.8
     - 470.9
     - 470.9
     - 0.1
     - 280.9
     - 281.0
     - 281.0
     - 0.1
     - met
   * - store pair 4 registers
     - 150
     - 506.6
     - 510.0
     - 512.3
     - 5.7
     - 301.4
     - 305.5
     - 310.0
     - 8.6
     - met
   * - store pair 5 macros
     - 2
     - 468.5
     - 468.5
     - 468.6
     - 0.2
     - 281.0
     - 281.1
     - 281.1
     - 0.0
     - met
   * - store pair 5 registers
     - 150
     - 503.5
     - 514.7
     - 515.6
     - 12.1
     - 309.2
     - 313.3
     - 315.0
     - 5.9
     - met
   * - store pair 6 macros
     - 2
     - 468.8
     - 468.9
     - 469.0
     - 0.2
     - 276.6
     - 276.7
     - 276.7
     - 0.0
     - met
   * - store pair 6 registers
     - 150
     - 504.6
     - 507.5
     - 512.1
     - 7.5
     - 299.4
     - 301.8
     - 306.7
     - 7.3
     - met
   * - store pair 7 macros
     - 2
     - 466.7
     - 466.9
     - 467.2
     - 0.5
     - 277.6
     - 277.7
     - 277.8
     - 0.2
     - met
   * - store pair 7 registers
     - 150
     - 502.6
     - 512.5
     - 520.2
     - 17.6
     - 305.3
     - 309.8
     - 319.2
     - 13.9
     - met
   * - coefficient macros
     - 5
     - 509.8
     - 512.3
     - 517.9
     - 8.1
     - 308.8
     - 310.9
     - 313.4
     - 4.6
     - met
   * - delay-line macros (read and write clocks)
     - 8
     - 492.2
     - 498.1
     - 504.1
     - 11.9
     - 302.2
     - 307.0
     - 311.4
     - 9.2
     - met
   * - every sink
     - 22915
     - 466.7
     - 498.4
     - 520.2
     - 53.5
     - 276.6
     - 305.5
     - 323.0
     - 46.4
     - met

Partition clock budget
~~~~~~~~~~~~~~~~~~~~~~

The plan's clock budget puts each partition's port registers 215 to 235 ps after its clock port, and the clock port
250 to 280 ps after the engine's pin, so 465 to 515 ps from the pin. The table gives the range at the port registers
in the partition's own timing (alone) and flat, from the clock port and from the pin, and the largest gap between
the partition alone and flat. The budget holds in all four lane placements. The top's clock aims are set in the
plan's windows on the late arrival, and the partitions' clock ports come 265.6 to 273.1 ps after the pin (flat
insertion check of ``make checks-uakari_pre_1_5`` on top-46, on the flow's extraction). The lanes' port registers
come 221.8 to 231.1 ps after their clock port in the engine, and up to 3.4 ps earlier than alone.

Generated by ``make clock-budget`` from lane-13, filter-12 and top-46 (release 1.5), with sign-off's extraction, at
commit 8ec1ab5.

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
     - 224.5 to 229.9
     - 495.6 to 501.0
     - 129.2 to 135.8
     - 129.5 to 136.1
     - 298.4 to 305.0
     - 0.3
     - met
   * - u_lane0
     - 71
     - 225.2 to 233.1
     - 221.8 to 229.7
     - 487.7 to 495.5
     - 138.0 to 144.2
     - 137.0 to 143.1
     - 302.0 to 308.2
     - 3.4
     - met
   * - u_lane1
     - 71
     - 225.2 to 233.1
     - 221.9 to 229.8
     - 495.0 to 502.9
     - 138.0 to 144.2
     - 137.0 to 143.2
     - 307.5 to 313.7
     - 3.3
     - met
   * - u_lane2
     - 71
     - 225.2 to 233.1
     - 223.2 to 231.1
     - 495.8 to 503.7
     - 138.0 to 144.2
     - 137.7 to 143.8
     - 307.2 to 313.4
     - 2.1
     - met
   * - u_lane3
     - 71
     - 225.2 to 233.1
     - 222.4 to 230.3
     - 488.0 to 495.9
     - 138.0 to 144.2
     - 137.2 to 143.4
     - 300.8 to 307.0
     - 2.8
     - met

The port paths' slack alone and flat differs mostly by the top's share: a partition alone counts its ports against
its constraints' budgets, and the top uses less of them. The inside columns give the part of the difference that lies
inside the partition, on the port bit of the flat worst path. The 5 ps that the plan keeps for flat against block
timing (DR-14) holds at FF for every lane input, ``round_even`` among them, for ``advance``, and for every port
group of the filter, whose outputs are loaded in its constraints with the least load that the engine gives them
(-2.8 to +4.9 ps). It does not hold for the lane outputs, which read up to 12.3 ps worse inside the lane in the
engine than alone at FF (13.0 ps on the worst bus, ``out_re`` of ``u_lane2``). The lane's constraints load each
output with 4 fF, and the engine loads them less, so the driving cell is faster in the engine. No port path is
negative flat. ``port_paths.csv`` in the hand-off's tables gives the inside share of every port bus.

Generated by ``make clock-budget`` from lane-13, filter-12 and top-46 (release 1.5), with sign-off's extraction, at
commit 8ec1ab5.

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
     - 368.0
     - -17.8
     - 108.2
     - 283.0
     - +11.6
     - 15.6
     - 123.7
     - +4.3
   * - u_filter
     - advance
     - 11.9
     - 280.0
     - -1.3
     - 158.5
     - 307.3
     - +5.2
     - 10.1
     - 108.5
     - +1.8
   * - u_filter
     - lane data
     - 14.7
     - 121.1
     - -44.0
     - 101.4
     - 343.7
     - +1.6
     - 10.8
     - 170.2
     - -2.8
   * - u_filter
     - coefficient writes
     - 16.5
     - 213.0
     - -33.0
     - 100.4
     - 260.0
     - +6.7
     - 10.1
     - 113.1
     - +2.3
   * - u_filter
     - filter output
     - 24.7
     - 163.6
     - -13.1
     - 101.9
     - 146.2
     - +9.6
     - 14.2
     - 64.8
     - +4.9
   * - u_lane0
     - lane input
     - 27.5
     - 153.2
     - -4.8
     - 92.3
     - 335.7
     - +16.4
     - 7.0
     - 140.0
     - +7.3
   * - u_lane0
     - advance
     - 35.1
     - 141.6
     - -23.6
     - 178.3
     - 478.4
     - +27.8
     - 20.0
     - 180.1
     - +9.7
   * - u_lane0
     - lane output
     - 18.9
     - 121.1
     - -17.8
     - 70.2
     - 323.2
     - -24.0
     - 6.5
     - 163.0
     - -10.7
   * - u_lane1
     - lane input
     - 27.5
     - 284.5
     - -27.8
     - 92.3
     - 266.0
     - +8.6
     - 7.0
     - 108.7
     - +3.1
   * - u_lane1
     - advance
     - 35.1
     - 168.2
     - -19.5
     - 178.3
     - 451.4
     - +33.8
     - 20.0
     - 163.0
     - +8.0
   * - u_lane1
     - lane output
     - 18.9
     - 142.8
     - -3.1
     - 70.2
     - 255.1
     - -27.4
     - 6.5
     - 127.5
     - -12.3
   * - u_lane2
     - lane input
     - 27.5
     - 129.9
     - -19.1
     - 92.3
     - 280.0
     - +6.8
     - 7.0
     - 115.7
     - +2.2
   * - u_lane2
     - advance
     - 35.1
     - 179.0
     - -25.9
     - 178.3
     - 444.4
     - +29.0
     - 20.0
     - 174.7
     - +11.6
   * - u_lane2
     - lane output
     - 18.9
     - 255.5
     - -32.9
     - 70.2
     - 251.6
     - -27.3
     - 6.5
     - 128.2
     - -12.2
   * - u_lane3
     - lane input
     - 27.5
     - 97.3
     - -11.8
     - 92.3
     - 371.6
     - +10.4
     - 7.0
     - 159.6
     - +7.7
   * - u_lane3
     - advance
     - 35.1
     - 164.7
     - -18.2
     - 178.3
     - 456.1
     - +22.8
     - 20.0
     - 202.8
     - +9.8
   * - u_lane3
     - lane output
     - 18.9
     - 179.7
     - +7.8
     - 70.2
     - 313.3
     - +3.1
     - 6.5
     - 164.5
     - +0.2

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` reads the engine's LEF and Liberty into OpenROAD under a one-engine chip netlist and
times the stream ports against the fabric assumed above (595 ps at SS, 364.0 ps at FF) and the APB ports against an
APB fabric at the engine's ``pclk`` insertion, with the specification's budgets: 365 ps in and 410 ps out on the
streams, 5 ns both ways on APB, and a minimum of 0 for hold. Slack in ps:

Generated by ``make handoff-readback`` from the hand-off of lane-13, filter-12 and top-46 (release 1.5) (commit
8ec1ab5).

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - stream input
     - 62.1
     - 153.5
     - 249.8
     - 92.3
   * - stream output
     - 172.2
     - 180.7
     - 312.5
     - 68.6
   * - APB input
     - 4454.3
     - 25.9
     - 4693.0
     - 7.3
   * - APB output
     - 4602.9
     - 182.7
     - 4803.4
     - 86.5

The read-back also holds each clock-tree figure of the engine's Liberty (least and largest, ``clk`` and ``pclk``, SS
and FF) against the flat sessions' measure of the same figure at a sharp edge and without derates, and fails on a
difference over 0.5 ps. It first checks that the flat measure belongs to the published clock table, and prints the
table's figure as the Liberty's plus the residual and the measured driver, early-against-late and sink offsets of the
table above. On lane-13, filter-12 and top-46 the largest difference is 0.15 ps (``clk`` least at SS), and the
read-back ends with ``READBACK PASS 0 negative slacks over 4 port groups, 0 of 8 Liberty clock figures off the flat
measure by more than 0.5 ps, at SS and FF``. The TT view is not compared, and ``pclk`` has no flat table, so its
figures are held against the flat session alone.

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
``make scan-flush-uakari_pre_1_5`` reported for lane-13, filter-12 and top-46 (every chain flushed in the four-state
simulation and in Verilator with no mismatch and no unknown). The top's ``clk`` chains are ordered by clock branch,
with 9 lock-up latches (``scan_lockup_*``, negative-level latches clocked by the flop before them), which add no
shift cycle. The top's chain record ``build/uakari_pre_1_5/reports/scan.chains`` names each latch and the flops on
either side.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Runs through
   * - 0
     - ``clk``
     - 2,941
     - the top's ``clk`` flops under the western taps, 4 lock-up latches
   * - 1
     - ``clk``
     - 2,922
     - the top's ``clk`` flops under the eastern taps, 5 lock-up latches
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

The top carries 31 groups of spare cells for metal-only changes, placed with its other cells. A group holds two
NAND2, two NOR2, two inverters, one AOI22, one OAI22, two AO22 (the kit's form of a 2:1 multiplexer), two buffers
and three scan flops, all regular-threshold, with every input on the group's own tie-low cell and every output open.
The specification's floorplan section gives the mix and the rule for the places. The partitions have no spares, so a
change inside a lane or the filter is not metal-only.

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

On top-46 the 31 groups take 72.3 µm², 1.81% of the top's cell area, and the farthest register is 43.1 µm
(Manhattan) from the centre of a complete group, against the specification's 60 µm (spare check of
``make checks-uakari_pre_1_5``).

Release 1.5
-----------

Release 1.5 brings two changes that software and the upstream tiler see. STATUS[7] CLAMPED is set when the input
stage replaces a pixel by PIXEL_CEILING, and CTRL[5] IRQ_CLAMPED_EN puts it on ``irq``, so software that enables the
interrupt learns of a clamped pixel when it happens instead of reading CLAMPED_PIXELS after each tile. Release 1.3
reads 0 in both bits. The input stream keeps the first-beat rule in every case. A tile's first beat is taken only
while CTRL.RUN is 1 and the engine is idle, and ``s_axis_tready`` stays low from a tile's last beat until the engine
is idle again after pass 4's drain. Release 1.3 could take the next tile's first beat right after a tile that ended
with an early ``tlast`` in its first few beats. Interfaces gives both bits in its Registers section and the rule in
its Streams section.

The top was laid out again from the changed sources (top-46) beside release 1.3's partitions, so its cells and places
are new, and the spare check finds all 31 groups complete and unused. ``HANDOFF_TOP=release_1_3 make handoff``
writes release 1.3's views into ``build/handoff_release_1_3``.

Power and IR
------------

The engine's IR budget is 2.5% at the top level and 0.5% inside each partition, 3% per rail in total. Its analysis
assumes that the chip feeds the M9 mesh through 16 µm bumps on a 40 µm pitch for each rail, over the engine's M9
straps, which are 1.6 µm wide and repeat every 40 µm for each rail (``VDD`` from x = 31.08 µm, ``VSS`` from
11.08 µm). The M8 straps run east to west every 20 µm for each rail, and both layers are pins in the abstract.
Sign-off measured 0.47% in the lane (lane-13), 0.32% in the filter (filter-12) and 2.26% at the top (top-46, 2.26%
on VSS and 1.75% on VDD). Macro power for IR is taken as 5 mW for each 256x128, 3 mW for each 256x64 and 2 mW for
each 64x64. Sign-off's power estimate for the whole engine at its activity is 208.8 mW on top-46, and 20.2 mW for
the lane and 37.0 mW for the filter in their own runs.

Typical-only SRAM views
-----------------------

The kit's store, coefficient and delay-line macros have typical timing views only. At SS and FF the engine is timed
with those views and a 10% derate on their cells, so every figure that rests on a macro is an estimate: setup and
hold into and out of the 25 macros, the macros' clock-pin loads in the insertion table, the engine's Liberty views
at SS and FF wherever an arc passes a macro, and the macro power behind the IR figures. The store's clock pins are
kept 35 to 50 ps ahead of the registers that drive them because the macros' 50 ps of hold comes from the same
typical view.
