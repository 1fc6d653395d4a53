Integration notes
=================

These notes are for the team that places eight engines in the camera processor.

Tile order for the upstream tiler
---------------------------------

The engine takes a padded 128 × 128 tile in row quads, not in raster order. Beat 128q + x carries the pixels of rows
4q to 4q + 3 at column x, with row 4q in bits 15:0 and row 4q + 3 in bits 63:48. ``s_axis_tlast`` goes on beat 4,095.
The output comes in the same order for the 96 × 96 centre (rows and columns 16 to 111), 2,304 beats, with
``m_axis_tlast`` on the last. Neighbouring tiles overlap by 32 pixels (16 on each side), so a 2,048 × 2,048
projection is 22 × 22 = 484 tiles. The tiler pads the projection's border itself.

Before the first tile, software loads the 1,105-word coefficient table and sets CTRL.RUN. See :doc:`interface`.

Outline, pins and layers
------------------------

The outline is 2:1 and is fixed at RTL freeze (see the README for the measured figure). Every signal pin is on the south
edge, with ``clk`` at its midpoint, the input stream, ``rst_n`` and the scan ports of the top's chains and the
filter's chain to the west of it, and the output stream, the APB pins, ``presetn``, ``irq``, ``scan_en`` and
``test_mode`` to the east. Each lane's scan input and output stand under that lane. Sibling engines sit east and west
of each other.
The engine routes signals up to M7. M8 and M9 carry its power mesh, which the chip's bump straps feed.

Clock
-----

The chip top balances all engines and the fabric to 595 ps at the engine's ``clk`` pin. Inside the engine every flop
and macro clock pin lands between 450 and 530 ps after that pin at SS (see the clock budget in :doc:`spec`). The stream
ports are timed against the engine's mean arrival with 105 ps of extra input delay and 105 ps less minimum output delay
than the specification's budgets, so outputs hold against a fabric flop at 595 ps. The chip top must still give the
stream wires between the engine and the fabric at most 365 ps of input delay and 410 ps of output delay at SS.

``pclk`` is asynchronous to ``clk``. Every crossing is inside the engine.

The scan inputs on ``clk`` are timed in the functional mode too, since ``scan_en`` is free there. Chains 3 to 7 start
inside the partitions, whose views keep 380 ps of each input path, so the engine gives the chip 300 ps of input delay
on these pins at SS rather than half the period; scan outputs keep half the period. In shift mode, at 10 ns, every
scan pin has half the shift period.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time, in any order, and must stay low for at least 16 ``clk`` cycles
and 4 ``pclk`` cycles. Each is synchronized on both edges inside the engine, so the chip need not release them
synchronously.

Power
-----

The engine's IR budget is 2.5% at the top level and 0.5% inside each partition, 3% per rail in total. Its analysis
assumes that the chip feeds the M9 mesh through 16 µm bumps on a 40 µm pitch for each rail. Macro power for IR is taken
as 5 mW for each 256x128, 3 mW for each 256x64 and 2 mW for each 64x64; these are estimates, since the macros have
typical views only.

Test
----

Scan is mux-D and full. ``scan_en`` and ``test_mode`` are 0 in functional use. In test mode both resets bypass their
synchronizers. The eight chains shift at 100 MHz on ``clk`` and ``pclk``.
