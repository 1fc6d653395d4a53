Bench of the CONTRAST flag (release 1.2)
========================================

The bench change of release 1.2 is ``eco/contrast/bench.patch``, which make applies with the RTL patch to the copy
under ``build/uakari_pre_contrast/src``. It was written from the specification, without the RTL patch in view.

What it tests
-------------

Every STATUS check of the top bench now expects bit 6. For the model's cases the bit comes from the case's
``contrast`` key, which must also agree with P and m worked out from the tile's own pixels; for the tiles the bench
builds, it comes from the bench's reference. CTRL reads back [4:0], and the APB reset after half_dark's shift load
clears its CONTRAST.

======================  ==========================================================================================
Run                     Checks
======================  ==========================================================================================
``contrast``            P = 18m + 1 against P = 18m at m of 1000, 3640, 100 and 1; m and P in each lane of a beat,
                        next to pixels one step away; m = 0 in the centre and in the margin; the darkest and the
                        brightest pixel in the cropped margin; zeros after an early tlast against beats dropped after
                        a late one; PIXEL_CEILING below P, below m and at 0; irq set, cleared by W1C and masked by
                        IRQ_CONTRAST_EN; DARK and CONTRAST on one tile; 16,050 cycles a tile; then ten tiles under
                        input gaps and output backpressure
``contrast_reset``      core reset while idle, before and after pass 2's shift load and in pass 4, with accesses
                        from 2 cycles before to 12 after ``rst_n`` rises; APB reset after the shift load and in pass
                        1, and the first access in each of the first four ``pclk`` cycles after ``presetn``
``contrast_collision``  W1C of STATUS[6] and CTRL writes setting and clearing IRQ_CONTRAST_EN one edge before, on and
                        after the edge that sets CONTRAST, which must be DARK's edge, once a tile (a probe run)
======================  ==========================================================================================

Each check was seen to fail once on a copy of the bench with a wrong expectation (setting losing to a W1C, a set one
edge after DARK's, ``>=`` in the reference, CTRL reading ``0xf``, CONTRAST kept through an APB reset, nine tiles for
ten), and those copies were discarded.

What it found
-------------

The first RTL patch took the tile's first beat from the beat's own first flag, which marks each lane frame of 128
beats. CONTRAST then followed only the last four rows of a tile: numbers, apb, contrast, the stalls part and the
collision run failed on every tile whose breaking pixels lay elsewhere (disk, stage_overflow, margin_fffa, single
pixels of 0 or 18m + 1). The running figures now restart on the tile start, and every run passes.

Sign-off allows twelve bench runs, so the stalls part runs at the end of ``contrast``.

Runs
----

``make sim-uakari_pre_contrast`` and ``make sim-collisions-uakari_pre_contrast`` pass all runs (12 and 3), the longest
``contrast`` at 5.8 s of simulation. ``make bench-uakari_pre_contrast``: lock, design (14 of 14) and bench (16 of 16)
pass; sign-off notes that the runs take 53 s against its guide of 40 s.

Coverage and mutants on the patched copy (``signoff run signoff/uakari_pre_contrast.toml --only coverage,mutants``):
lines 99.4% (987 of 993), branches 98.1% (420 of 428), mutants 29 of 30 caught. The draw held two mutants of the
new logic. Mutant 101 (``high_equal`` stuck at 1) was caught by ``workload``. Mutant 0, bit 1 of lane 1 stuck at 1 in
the low-byte compare behind ``pairs_smallest``, survived the first bench: it reads m one step high only where lane 0
holds m + 1. The test of m and P in each lane kills it (it fails only on the lane 1 tile with the mutant, and passes
without it). The survivors 1, 97, 102 and 103 are release 1.1's survivors 1, 97, 101 and 102 under new numbers: the
patch's added lines moved them, and their expressions are the same. None touches the new logic, and the arguments
in ``runs/top_signoff.rst`` hold for them.

Not covered: ``contrast``'s stalls part no longer starts from a fresh power-up, and the irq monitor samples only
``pclk`` edges, so a one-cycle pulse between them would escape it.
