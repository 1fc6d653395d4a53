Benches for register collisions, CLAMPED_PIXELS resets and dark tiles under stalls
===================================================================================

This record covers the top testbench's tests for the collision rows of the interface's "Where requests meet" table
that involve STATUS, FRAME_ERRORS and CLAMPED_PIXELS, for CLAMPED_PIXELS across each reset, and for DARK tiles under
stalls. The RTL was not changed. Every expected value below comes from the interface page, the specification or the
model's cases.

Hitting one clk edge from APB
-----------------------------

A write crosses from ``pclk`` to ``clk`` through a two-flop synchronizer, and the register file acts two edges later.
In the simulator a write takes effect 3 ``clk`` edges after the ``pclk`` edge that samples ``psel``. The ``pclk``
edges are about 11 ``clk`` cycles apart, so the write alone can only be placed to within 11 cycles. The bench places
it exactly as follows:

* A calibration tile, run with both streams free and no write, gives the event's edge counted from the tile's first
  beat.
* The next tile starts 0 to 79 cycles late, with the delay chosen so that some ``pclk`` edge falls in the cycle that
  puts the write on the target edge. The bench predicts that from the two clocks' edge times, and the write starts
  one ``pclk`` cycle ahead of it, before the tile when the event comes early.
* A probe reads the register file's port registers and write strobe through the hierarchy
  (``tb/uakari_pre_probe.svh``). It confirms that the write and the event fell on the intended edges. If they did
  not, the aim is corrected from what it saw and the next tile tries again, up to five tiles. Outcomes are judged
  from APB reads alone.

Every aim in the runs below hit with its first tile. The sign-off bench may not reach inside the design, so the
testbench includes the probe only where ``UAKARI_PRE_PROBE`` is defined. ``tb/bench.py`` defines it for our own
builds and the simulator's file list and lists the two runs that need it itself. ``designs/uakari_pre.json`` gets the
two runs that do not.

New tests
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``status_collision`` (probe)
     - A W1C of one STATUS bit one edge before, on and one edge after the last edge in a tile at which the event sets
       that bit. The bits and tiles are DONE (``textured``), LANE_SAT (``stage_overflow``), LOG_ERR (``near_black``),
       FRAME_ERR (``early_tlast``) and DARK (``textured_div64``). The bit must read 1, 1 and 0. Then a FRAME_ERRORS
       write at the same three edges of ``early_tlast``'s framing error, with a count of 1 or more before, must read
       1, 1 and 0. 23 tiles, every output beat against the model.
   * - ``clamp_collision`` (probe)
     - New case ``clamp_pair`` under PIXEL_CEILING 0x07FF, which counts 2 and then 3 clamped pixels in neighbouring
       edges (the probe checks this). A CLAMPED_PIXELS write on the edge that counts 3 must leave 3 (the count was 5),
       on the edge before (which counts 2) 5, and on the edge after 0.
   * - ``clamp_reset``
     - CLAMPED_PIXELS keeps its count through a core reset while idle, in pass 1 after the clamped beats and in
       pass 4 (5, 10 and 15), and PIXEL_CEILING keeps 0x07FF. A write and a read of CLAMPED_PIXELS during a core
       reset get PSLVERR and the count stays 15. The next tile counts on to 20. Both resets together mid-tile, and
       the APB reset alone after a tile, return it to 0 and PIXEL_CEILING to 0xFFFF.
   * - ``dark_stalls``
     - ``textured_div32`` (DARK clear), ``dark_16_48``, ``textured_div64``, ``flat_3lsb``, the new ``flat_19lsb``
       and ``flat_505lsb``, and ``zero``, each under a different mix of input gaps (bursts, random, one-cycle gaps)
       and output backpressure (holds, toggling, random, a hold over pass 4's drain). Every beat must equal the
       model's, STATUS the case's bits, irq must follow DARK with IRQ_DARK_EN, and a W1C of DARK must clear both.
   * - every run
     - The flat-tile check now covers tiles with DARK set. A lane holds a pixel p as
       rnd(min(rnd(p, 1), 32,764), 2) internal LSB, each worth 8 pixel LSB, and a dark flat tile must read within
       1 LSB of −ln of that held value (the specification's "a flat tile of 3 LSB reads as 8 LSB"). That is 17,035
       for ``flat_3lsb``, 14,785 for ``flat_19lsb``, 8,550 for ``flat_505lsb`` and 0x7FFF for ``zero``, all equal
       to the model's outputs. Tiles with DARK clear keep the check against −ln of the pixel itself.

SHIFT_SAT has no collision test. The shift rules bound every left shift (s_2 by M_1, s_3 by S_2, s_4 by M_3), so no
input sets it, and no model case does.

The model gained ``clamp_pair``, ``flat_19lsb`` and ``flat_505lsb`` (``model/tiles.py``, ``model/cases.py``, the
case list in ``model/manifest.py``), and ``make model`` regenerated ``tests/cases``. No earlier case file changed.

Results
-------

All on the same tree, with the build folder under ``/var/cache/uakari/h_tb``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 tb/bench.py verilator uakari_pre --out .../bench --threads 4``
     - 12 of 12 runs pass in 29.2 s (``status_collision`` 4.2 s, ``clamp_collision`` 1.6 s, ``clamp_reset`` 1.7 s,
       ``dark_stalls`` 2.1 s)
   * - ``make sim4-uakari_pre BUILD=...`` (four-state, pinned to 4 cores)
     - 13 of 13 runs pass, the new ones in 0.6 to 1.2 s, every aim a hit
   * - ``signoff run signoff/uakari_pre.toml --only design,bench -j 4 --out ...``
     - design 14 of 14, bench 14 of 14 items (10 runs, 36.5 s of simulation)
   * - ``make model-test``
     - 59 passed, 100 case files checked, 0 problems

Lines from the Verilator run::

    aim on textured_div64: event 0.5 4273 cycles after the first beat, first beat 2 cycles after the call
    aim on textured_div64, offset 0, attempt 0: write at edge 448340 (psel sampled at 448337, predicted 448337), event at 448340 (first beat 444067), hit
    W1C of STATUS[5] (textured_div64) 0 edges from the set: bit reads 1
    CLAMPED_PIXELS written 0 edges from the count of 3: reads 3
    CLAMPED_PIXELS written -1 edges from the count of 3: reads 5
    CLAMPED_PIXELS written 1 edges from the count of 3: reads 0

No test disagrees with the interface page on the frozen RTL.

Each check seen to fail
-----------------------

In a scratch copy, each new expectation was set wrong and the runs rebuilt. The copies were then discarded. With
setting losing to the clear, the old count plus the new pixels, a core reset clearing CLAMPED_PIXELS, irq inverted and
dark flat tiles judged against the pixel itself::

    W1C of STATUS[0] (textured) at edge 195230, set at edge 195230: STATUS reads 00000001, bit 0 expected 0
    W1C of STATUS[5] (textured_div64) at edge 448340, set at edge 448340: STATUS reads 00000021, bit 5 expected 0
    FRAME_ERRORS written at edge 514241, framing error at edge 514241: register 00c reads 00000001, expected 00000000
    CLAMPED_PIXELS written at edge 162867, 3 counted at edge 162867: reads 3, expected 8
    CLAMPED_PIXELS after a core reset while idle: register 028 reads 00000005, expected 00000000 (mask ffffffff)
    dark_16_48 under stalls, IRQ_DARK_EN: irq 1, expected 0
    flat tile flat_505lsb beat N lane N: 2166, -ln of the pixel is 8546    (9,216 times, likewise flat_3lsb, flat_19lsb)

The same happened for LANE_SAT, LOG_ERR and FRAME_ERR, and for ``flat_3lsb`` in ``numbers``. A second copy set
the other CLAMPED_PIXELS values of ``clamp_reset`` wrong, took a write during the core reset as OKAY, expected DARK
still set after its W1C and flipped each case's expected DARK bit::

    CLAMPED_PIXELS after a core reset in pass 1: register 028 reads 0000000a, expected 00000005 (mask ffffffff)
    CLAMPED_PIXELS after a core reset in pass 4: register 028 reads 0000000f, expected 0000000a (mask ffffffff)
    APB write of 00000000 to 028: PSLVERR
    CLAMPED_PIXELS after a write during a core reset: register 028 reads 0000000f, expected 00000000 (mask ffffffff)
    CLAMPED_PIXELS after an APB reset alone: register 028 reads 00000000, expected 00000005 (mask ffffffff)
    dark_16_48: DARK cleared: register 008 reads 00000001, expected 00000020 (mask 00000020)
    dark_16_48.meta gives DARK 1, a test of 0 was meant

The read during the core reset and the check of reset values after both resets (an existing task) were not set
wrong. The zero tile gives 0x7FFF under either flat rule, so it cannot show the difference. With the probe's
condition moved by one edge, every aim missed and the run failed ("aim on clamp_pair, offset 0: five tiles missed the
edge"). Without ``UAKARI_PRE_PROBE``, which is how the sign-off bench compiles the testbench, ``clamp_reset`` and
``dark_stalls`` pass and both collision runs fail at once ("status_collision needs the timing probe").

Open points
-----------

* The interface says DARK is set "in the cycle in which the sequencer fixes s_2". The register file registers the
  core's event pulses at its port, so STATUS takes the bit one edge after the sequencer's pulse. The tests aim at the
  edge at which STATUS takes the event. A W1C on the sequencer's own edge would come one edge earlier, and the
  documented outcome (DARK stays set) holds for both readings, since the test shows that the edge before also leaves
  the bit set.
* The collision runs are not part of the sign-off bench, because of the probe. Coverage, mutants and the gate-level
  runs were not repeated.
* Not tested: SHIFT_SAT (above), W1C of several bits at one edge, a CLAMPED_PIXELS write on a saturating edge or with
  4 pixels in one beat, collisions under stalls or at another ``clk`` period, and the other rows of the table
  (TABLE_HI and PIXEL_CEILING on the first beat of a tile).

Coverage and mutants
--------------------

``signoff run signoff/uakari_pre.toml --only coverage,mutants -j 4`` on the bench above (commit fc9dcbd's tests)
passed both groups: coverage 3 of 3 items (150 s), mutants 2 of 2 items (635 s). The survivors are the same four as
before the new tests, 0, 97, 101 and 102, with the arguments in ``doc/design_review.rst``; there is no new survivor.
The collision runs are outside sign-off's bench and so outside its mutant runs.
