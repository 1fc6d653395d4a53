Bench of the CLAMPED flag (release 1.4)
=======================================

The bench change of release 1.4 is ``eco/clamped/bench.patch``, which make applies after ``eco/clamped/rtl.patch`` to
the copy under ``build/uakari_pre_clamped/src``. It was written from the interface's register table, its CLAMPED and
irq paragraphs and its table of colliding requests, and from the specification's pixel ceiling and reset sections,
without the RTL patch in view.

What it tests
-------------

Every STATUS check of the top bench now expects bit 7. A tile's CLAMPED is its clamped count above zero, taken from the
``clamped`` key for the model's cases and from the bench's reference for its own tiles. The bench clears STATUS with
0xFF, and CTRL reads back [5:0]. Existing runs whose tiles clamp pixels (apb, apb_reset, clamp_reset, contrast and the
probe run clamp_collision) now expect CLAMPED after those tiles. The apb run's check that a flat tile under a ceiling
of 0 is the zero tile allows CLAMPED as the one difference, and contrast's write of 0xFFFF_FFE0 to CTRL now reads back
IRQ_CLAMPED_EN.

The new tiles are flat at 0x2000 under a PIXEL_CEILING of 0x3FFF, which sets no bit but DONE and CLAMPED. Beat 300
holds four pixels equal to the ceiling, which must not count. ``clamp_spots`` clamps one pixel of beat 512, two of beat
2560 and four of beat 3584, ``clamp_early`` only the one of beat 512, and ``clamp_single`` two of beat 2560. Around
each clamped beat the bench reads STATUS and CLAMPED_PIXELS in turn while the tile runs. CLAMPED must read 0 before the
beat is taken, never read 1 ahead of the new count, and read 1 in every access after one that shows the new count.

=====================================  =================================================================================
Run (part)                             Checks
=====================================  =================================================================================
``apb``, saturated count               CLAMPED_PIXELS at 0xFFFF after four tiles under a ceiling of 0: a W1C of STATUS
                                       leaves the count; beats 512 and 2560 of clamp_spots each set CLAMPED in mid-tile,
                                       with a W1C between them, and the count stays 0xFFFF
``apb``, mid-tile                      clamp_spots: counts of 1, 2 and 4 each set CLAMPED from 0; irq low with every
                                       other enable set (CTRL 0x1F) and high with IRQ_CLAMPED_EN; a STATUS write of
                                       0xFFFF_FF7F and a CLAMPED_PIXELS write leave CLAMPED set; a W1C of bit 7 clears
                                       it and irq drops; a CLAMPED_PIXELS write leaves it clear; irq rises in mid-tile
                                       at the next clamped beat; after the tile a W1C of CLAMPED leaves DONE; CTRL reads
                                       back IRQ_CLAMPED_EN alone and every bit but it
``clamp_reset``, resets                APB reset of 4 ``pclk`` cycles after the clamped beat of clamp_early: a STATUS
                                       read in the first ``pclk`` cycle after ``presetn`` rises shows BUSY alone, CTRL
                                       and the count are 0, irq is low, and the tile completes with DONE alone. Core
                                       reset of 16 ``clk`` cycles after beat 512 of clamp_spots: STATUS, CTRL, the count
                                       and irq are kept. STATUS reads, CTRL writes of IRQ_CLAMPED_EN and W1C of CLAMPED
                                       with ``psel`` rising 0, 1 and 12 cycles after ``rst_n`` rises: OKAY with effect
                                       or PSLVERR without, OKAY at 12. Both resets together at 16 and 4 cycles in
                                       mid-tile: STATUS, CTRL and the count are 0, a CTRL write in the first ``pclk``
                                       cycle after ``presetn`` rises takes effect, and the next tile sets CLAMPED and
                                       irq again
``clamped_collision`` (probe run)      One edge before, on and one edge after the edge at which the count takes
                                       clamp_single's pixels: W1C of STATUS[7] (reads 1, 1, 0), CLAMPED_PIXELS writes
                                       with CLAMPED clear (count 2, 2, 0, CLAMPED 1 each time), and CTRL writes that set
                                       and that clear IRQ_CLAMPED_EN (both take effect, irq never high where the enable
                                       is cleared no later than the set). With the count saturated: the same W1C (1, 1,
                                       0, count 0xFFFF), and a CLAMPED_PIXELS write on the edge (count 2, CLAMPED 1)
=====================================  =================================================================================

The minimum-length resets from a random start are covered by the locked random_start run, whose full-word compares
of CTRL and STATUS now include both fields. It passed on the copy from a random start (seed 7).

Runs
----

``make sim-uakari_pre_clamped BENCH_THREADS=4`` and ``make sim-collisions-uakari_pre_clamped BENCH_THREADS=4``:

::

    uakari_pre test=apb: PASS in 3.2 s (BENCH PASS)
    uakari_pre test=clamp_reset: PASS in 1.7 s (BENCH PASS)
    uakari_pre test=contrast: PASS in 6.1 s (BENCH PASS)
    uakari_pre test=clamped_collision: PASS in 3.4 s (BENCH PASS)
    uakari_pre: 0 failed, 42.1 s of runs
    uakari_pre: 0 failed, 11.3 s of runs

All 16 runs and all 4 probe runs pass. ``bench.py --only test=random_start --random-start 7`` on the copy passes too.

Sign-off's checks on the copy (``signoff run signoff/uakari_pre_clamped.toml``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 112 s
            note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  mutants      2 of 2 items passed, 767 s

Coverage and mutants ran on the patch as committed but for the wording of one comment in the bench, which was
changed afterwards. The simulations, lock, design and bench above ran on the committed patch.

================  ==================  ======================
Figure            Release 1.3         Release 1.4, the copy
================  ==================  ======================
Lines             99.4% (987 of 993)  99.4% (987 of 993)
Branches          not recorded        98.1% (420 of 428)
Mutants, all      29 of 30            29 of 30
Mutants, control  not recorded        17 of 20
Survivors         1, 97, 102, 103     1, 97, 102, 103
================  ==================  ======================

Release 1.3's figures are those of its record (``runs/release_1_3.rst``), which gives lines, mutants and survivors
only.

The survivors are release 1.3's, with the same numbers and expressions: ``!position[12]`` in the sequencer's read
valid, ``!word_rows`` in the column statistics, the handshake's ``start`` condition and ``advance`` in the sequencer's
lane mode. The draw holds no mutant of the new logic. Mutant 6 lies on the CTRL write, whose text the RTL patch
changed, but it sticks bit 3 (IRQ_DARK_EN) and was caught by dark_stalls. The draw therefore says nothing about the
new tests, and the broken copies below stand in for it.

The 12 sign-off runs took 30.8 s in ``bench.py`` on the copy, against 30.1 s before the patch (the same runs on the
RTL patch with release 1.3's bench). The apb run grew from 2.9 to 3.2 s and clamp_reset from 1.4 to 1.7 s. The
description's guide is 30 s and sign-off's note starts at 40 s. Release 1.3's bench was already over both, and this
patch adds about 0.7 s. The bench's simulator build went from 187 s to about 260 s on four threads.

What failed
-----------

Before the patch, release 1.3's bench on the RTL patch fails apb, apb_reset, clamp_reset, contrast and
clamp_collision. Each one reads a STATUS with bit 7 where it expected none (``STATUS 00000081, expected bits 0000001``),
and apb and contrast also read CTRL[5] back.

Each new check was seen to fail on a broken copy, and those copies were then discarded. The two broken register
files were run with apb, clamp_reset, clamp_collision and clamped_collision only.

* The patch on release 1.3's RTL, without the RTL patch, fails apb, apb_reset, clamp_reset, contrast, clamp_collision
  and clamped_collision, and the other 10 runs pass. Among the lines: ``beat 512 with the count saturated: CLAMPED
  never read 1 after beat 512``, ``CLAMPED with IRQ_CLAMPED_EN: irq 0, expected 1``, ``STATUS after a core reset in
  mid-tile: register 008 reads 00000000, expected 00000080``, ``STATUS read 0 cycles after rst_n rose: PSLVERR 0,
  00000000, CLAMPED is 1``, ``CTRL written right after both resets: register 004 reads 00000001, expected 00000021``.
* A register file with four faults: no set while the count is saturated, a W1C that wins over a set, a CLAMPED_PIXELS
  write that clears CLAMPED and wins over a set, and an irq term without IRQ_CLAMPED_EN. It fails apb, clamp_reset,
  clamp_collision and clamped_collision with ``CLAMPED kept by a CLAMPED_PIXELS write: register 008 reads 00000100``,
  ``CLAMPED with every enable but IRQ_CLAMPED_EN: irq 1, expected 0``, ``W1C of STATUS[7] at edge 182043, count taken
  at edge 182043: STATUS reads 00000001, CLAMPED 1 expected`` and ``CLAMPED_PIXELS written at edge 231823, 2 counted
  at edge 231823: STATUS reads 00000001``.
* A register file whose APB reset clears neither CLAMPED nor IRQ_CLAMPED_EN and whose CLAMPED is set one edge after
  the count. It fails clamp_reset (``STATUS read in the first pclk cycle after an APB reset in mid-tile: ... 00000180,
  BUSY alone expected``, ``CTRL after an APB reset in mid-tile: register 004 reads 00000020``) and clamped_collision
  (``W1C of STATUS[7] at edge 198614, count taken at edge 198613: STATUS reads 00000081, CLAMPED 0 expected``). Its apb
  and clamp_collision runs pass and its clamp_reset lines all concern the APB reset, so the late set shows only in
  the probe run.

On the RTL patch itself every run passes, and no disagreement between the RTL and the interface was found.

Not covered
-----------

* The sign-off runs see when CLAMPED is set only to within one access, about 100 ``clk`` cycles. The exact edge is
  checked in clamped_collision alone, which needs the probe and which sign-off does not run.
* ``irq`` is checked after a core reset, not during it, because the interface does not say whether it holds while
  ``rst_n`` is low.
* A tile that crosses an APB reset with a lowered ceiling gets PIXEL_CEILING back at 0xFFFF in mid-tile, and the
  interface does not say which value clamps the rest of the tile. clamp_early has no clamped pixel after its reset, so
  the bench does not depend on it.
* CLAMPED is not swept through each cycle of a transfer between the clocks at reset. The locked runs sweep ``rst_n``
  and ``presetn`` through accesses to other registers, and the new part takes the first cycles after each reset only.
* Once a check of a broken copy fails, its run goes on with its timing off, so some later lines of a failing run are
  follow-on errors (``17 of 18 tiles out after 40000 cycles``).
