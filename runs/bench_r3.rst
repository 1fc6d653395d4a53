Benches for the number changes
==============================

This record covers the testbench work for the number review's cases R3-1 to R3-3: half-to-even rounding in pass 1
(the lane's ``round_even`` port), the clamp in the lane's input conversion, the DARK status bit with its interrupt
enable, and the registers PIXEL_CEILING and CLAMPED_PIXELS. The tests were written from the agreed change and the
specification, with every expected output taken from the model's cases (``tests/cases``, commit 2896419). They were
run first on the RTL before the change (commit 26c27e0) and then on the changed RTL (lane 8239327, top f59a897).

New tests
---------

The sign-off bench check runs the plusargs of ``designs/LEVEL.json``, so the new checks run inside the existing
tests and every level keeps its list of runs. Both benches take ``+max_errors=N`` (default 20), which lets one run
show every failing check. The lane bench also runs its new parts alone under their own names (``forward_half_up``,
``forward_even``, ``input_clamp``, ``inverse_even``). The default runs ``forward`` and ``inverse`` contain them.

.. list-table::
   :header-rows: 1

   * - Run
     - Added checks
   * - lane ``forward``
     - ``round_even`` low in every earlier test. ``lane_fwd_even`` and ``lane_clamp`` with ``round_even`` high, 40
       random frames and a saturating frame with it high. Eight pairs of frames with inputs of 32,765 to 32,767 (real,
       imaginary or both, and -32,768 beside them), each followed by its twin with those inputs at 32,764, at both
       levels of ``round_even``. Both frames of a pair must give the same output and neither may raise
       ``saturated``. The bench's own arithmetic rounds half to even and clamps as the change states, and it agrees
       with every frame and flag of the four lane cases.
   * - lane ``inverse``
     - ``lane_inv`` and 20 random frames with ``round_even`` high, which must change nothing.
   * - lane ``stall_sweep``, ``mixed``
     - A forward stall sweep with ``round_even`` high. Random forward and inverse frames with it high in each round.
   * - lane, every run
     - ``out_first`` low, like ``out_valid``, in the first 156 enabled cycles after a reset.
   * - top ``numbers``
     - ``textured_div16``, ``textured_div32``, ``textured_div64``, ``dark_16_48``, ``flat_3lsb``, ``hot_fffb``,
       ``hot_ffff`` and ``stage_overflow``, each word for word with STATUS (DARK included), TILE_EXP, TILE_COUNT and
       CLAMPED_PIXELS. ``pass3_allpass`` after loading ``coef_allpass.hex``. The bench's own arithmetic agrees with
       all of these cases and with ``margin_fffa`` and ``margin_fffa_ceiling``.
   * - top ``apb``
     - CTRL[3] and STATUS[5]. DARK set by ``textured_div64`` and ``flat_3lsb`` and clear after ``textured_div32``.
       DARK kept by a W1C write of its zero and cleared by its one. irq stays low with IRQ_ERR_EN alone, rises with
       IRQ_DARK_EN and falls when either is cleared. PIXEL_CEILING reads 0xFFFF from reset, and its reserved bits
       read 0. ``margin_fffa`` with the ceiling at 0xFFFF and ``margin_fffa_ceiling`` with 0x07FF (twice, counting
       to 2), then CLAMPED_PIXELS cleared by a write. A PIXEL_CEILING write in pass 1 and in pass 4 of a tile gives
       PSLVERR, leaves the register at 0xFFFF and leaves the tile as ``margin_fffa``. Four flat tiles under a
       ceiling of 0 (each equal to the model's ``zero`` tile) count 0xC000 after three and saturate at 0xFFFF. The
       unmapped-address checks moved from 0x024 and 0x028 to 0x02C and 0x030.
   * - top ``core_reset``, ``apb_reset``
     - PIXEL_CEILING keeps its value through twelve core resets. After an APB reset PIXEL_CEILING is 0xFFFF and
       CLAMPED_PIXELS, which held 1, is 0. Every reset-value check includes both registers.

The bench's flat-tile check (each output within 1 LSB of −ln of the pixel) now skips tiles that set DARK. For
``flat_3lsb`` the model gives 0x428B against an exact 19,044, and that tile lies below the stated accuracy's range.
The bench checks that each case file sets the status bit its test relies on, such as LANE_SAT clear for
``hot_fffb``, ``hot_ffff`` and ``full_scale`` and set for ``stage_overflow``. A tile is refused by the bench when the
loaded table or the PIXEL_CEILING value differs from the case's ``table`` and ``ceiling`` fields.

Each engine test now runs in a process of its own. The simulator inlines every task into its caller, and with all
tests in one process the bench's C++ build grew from 6 to 18 minutes. Split, it builds in 2.5 to 4 minutes.

On the RTL before the change
----------------------------

The frozen RTL was run in a scratch clone of 26c27e0 with the new cases and benches copied in. The lane bench does
not build there::

    %Error-PINNOTFOUND: tb/fft_lane_tb.sv:54:10: Pin not found: 'round_even'

In a copy of the frozen lane with an unused ``round_even`` input, not kept, ``forward``, ``stall_sweep`` and both
``mixed`` runs fail and ``inverse`` passes. The parts, each run alone with ``+max_errors=100000``::

    forward_half_up: ERROR 273000: saturated high with no saturating frame in the lane (enabled cycle 284, frames 2 1 0 -1)
    forward_even:    ERROR 157000: frame 0 point 0 (forward, round_even 1): out 0004 0000, expected 0000 0000
    input_clamp:     ERROR 390000: saturated high with no saturating frame in the lane (enabled cycle 412, frames 3 2 1 0)
                     ERROR 4172000: saturated high with no saturating frame in the lane (enabled cycle 3824, frames 12 11 10 9)
    inverse_even:    BENCH PASS

The first line is frame 1 of ``lane_fwd``, a constant of 32,767 that the old conversion rounds to 8,192 and clips.
``lane_fwd_even`` differs in 1,822 points, and the clamp pairs raise the flag 1,177 times with ``round_even`` low.
``inverse_even`` cannot fail on a lane without the port.

Every run of the top fails there. Whole runs with ``+max_errors=1000000`` gave from 4,424 (``random_start``) to
34,346 (``apb``) errors. Earlier tiles fail on the changed rounding (``textured`` beat 0: ``040904120417041b,
expected 040a0414041c0421``) and every tile check fails on CLAMPED_PIXELS (``APB read of 028: PSLVERR``). Lines for
the new checks::

    tile 14 (textured_div16) beat 0 (rows 16..19, column 16): 1a1d1a251a291a2f, expected 1a311a3b1a471a49
    tile 17 (dark_16_48) beat 0 (rows 16..19, column 16): 347c347534603453, expected 3774377437743774
    textured_div64: STATUS 00000001, expected bits 100001 and BUSY 0
    flat_3lsb: STATUS 00000001, expected bits 100001 and BUSY 0
    hot_fffb: STATUS 00000003, expected bits 000001 and BUSY 0
    hot_ffff: STATUS 00000003, expected bits 000001 and BUSY 0
    full_scale: STATUS 00000003, expected bits 000001 and BUSY 0
    after reset: register 024 reads 00000000, expected 0000ffff (mask ffffffff)
    CTRL: register 004 reads 00000007, expected 0000000f (mask ffffffff)
    DARK with IRQ_DARK_EN: irq 0, expected 1
    DARK kept by a write of its zero: register 008 reads 00000000, expected 00000020 (mask ffffffff)
    margin pixel of 0xFFFA, ceiling 0x07FF: register 020 reads 00000002, expected 000000fd (mask ffffffff)
    margin pixel of 0xFFFA, ceiling 0x07FF, CLAMPED_PIXELS: register 028 reads 00000000, expected 00000001
    tile 12 (flat_0p5_ceiling_0) beat 0 (rows 16..19, column 16): 058c058c058c058c, expected 7fff7fff7fff7fff
    CLAMPED_PIXELS saturated: register 028 reads 00000000, expected 0000ffff (mask ffffffff)
    PIXEL_CEILING after a core reset: register 024 reads 00000000, expected 00001234 (mask ffffffff)
    PIXEL_CEILING after an APB reset: register 024 reads 00000000, expected 0000ffff (mask ffffffff)

The hot-pixel and full-scale tiles match the model word for word and fail only on LANE_SAT, as the change predicts.
Some checks cannot fail on the old RTL. ``stage_overflow`` and ``pass3_allpass`` set LANE_SAT and match there
(their overflow is real). A PIXEL_CEILING write while busy gets PSLVERR there as any unmapped write does, and only
the read-back after it fails. irq with IRQ_ERR_EN and no IRQ_DARK_EN stays low there too.

On the changed RTL
------------------

A clean clone of 8aa4fa1 (lane 8239327, top f59a897, benches 6dbf646) passed every run in the simulator: lane 5 of 5
in 0.3 s, top 8 of 8 in 18.2 s (13.1 s before these tests, on the old RTL and cases). The top's runs checked 52,992
output beats in ``numbers`` and 36,864 in ``apb``. Sign-off on the same clone read::

    signoff run signoff/fft_lane.toml --only design,bench -j 4
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        8 of 8 items passed, 26 s

    signoff run signoff/uakari_pre.toml --only design,bench -j 4
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        12 of 12 items passed, 54 s
    figures: bench_tiles_start_ns=1.3286e+05 bench_tiles_end_ns=1.9127e+05 bench_tile_cycles=16050

No test failed, so no RTL fault was found. The lane bench with the ``out_first`` check (2d4a9a1) passed ``design`` and
``bench`` again with its coverage and mutant run below.

Coverage and mutants
--------------------

``signoff run signoff/LEVEL.toml --only coverage,mutants -j 4`` on each level, on the clone of 8aa4fa1. The earlier
figures are those of the records of lane-10, filter-10 and top-28.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants (all)
     - Mutants (control)
     - Survivors
   * - lane, earlier
     - 100% (140 of 140)
     - 100% (65 of 65)
     - 100%
     - 95%
     - 102
   * - lane, bench 6dbf646
     - 100% (145 of 145)
     - 100% (67 of 67)
     - 96.7% (29 of 30)
     - 95% (19 of 20)
     - 29, 102
   * - lane, bench 2d4a9a1
     - 100% (145 of 145)
     - 100% (67 of 67)
     - 100% (30 of 30)
     - 95% (19 of 20)
     - 102
   * - filter, earlier
     - 100%
     - 100%
     - 100%
     - 100%
     - none
   * - filter
     - 100% (121 of 121)
     - 100% (45 of 45)
     - 100% (30 of 30)
     - 100% (20 of 20)
     - none
   * - top, earlier
     - 99.3% (886 of 892)
     - 98.2% (374 of 381)
     - 96.7%
     - 85%
     - 1, 97, 101, 102
   * - top
     - 99.36% (931 of 937)
     - 98.03% (399 of 407)
     - 96.7% (29 of 30)
     - 85% (17 of 20)
     - 0, 97, 101, 102

The filter's run set aside mutants 3, 23 and 104 by the sign-off's rule for RAM pins and redrew them. Its bench did
not change.

Lane mutant 29 inverts bit 13 of the reset value of ``first_q``, the lane's chain of first flags, so a reset leaves
one first flag in the chain. It reaches ``out_first`` within the first 156 enabled cycles after the reset, with
``out_valid`` low, and in those cycles the bench checked only ``out_valid``. Every frame's own first flag comes later,
so the frames' outputs stayed right. The lane's flags are its input flags delayed by 156 enabled cycles and a reset
empties the lane, so the bench now requires ``out_first`` low as well. The run on 2d4a9a1 caught mutant 29 in
``mixed`` with seed 2.

The top's uncovered points are those of the earlier runs plus one new branch, the lane's clamp of an imaginary input
(``fft_lane.sv`` line 157). In the engine no lane receives an imaginary part of 32,765 to 32,767, and the lane bench
covers that branch.

Survivors
---------

The survivors are the ones that the partition and top sign-off records argue, now at moved lines. Lane mutant 102
changes the reset value of unit 2's position, which alters outputs only in cycles with ``out_valid`` low.
Top mutant 0 (earlier 1) is ``!position[12]`` in the pass 4 read decode, which the pass 4 position proof shows to be
1 in every cycle of pass 4. ``make proof-pass4-position`` on the clone of 8aa4fa1 still gives "bound 3239 proved,
bound 100 not proved" on the changed sequencer. Mutant 97 adds compares on pass 1 row words whose only result is cleared at the start of
pass 2. Mutant 101 could differ only with a ``pclk`` period below two ``clk`` periods. Mutant 102 turns empty lanes to
forward one enabled cycle early. The changed RTL touches none of these terms. Mutant 102's register,
``lane_inverse``, is separate from the new ``lane_round_even``, which follows the pass number and not this
condition. No test that the specification supports can kill them, for the reasons given in those records.

Not checked
-----------

* A W1C write to STATUS in the cycle in which DARK is set, and a write to CLAMPED_PIXELS in a cycle in which pixels
  are counted. An APB access cannot be placed at a chosen ``clk`` cycle of the sequencer from the ports, and the
  bench does not reach inside the design.
* CLAMPED_PIXELS through a core reset. Only PIXEL_CEILING's value was checked there.
* A DARK tile in the ``stalls`` run. The new tiles run with both streams always ready, except one
  ``margin_fffa_ceiling`` tile with input gaps.
