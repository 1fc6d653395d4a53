Accuracy bound withdrawn
========================

The specification guaranteed 216 LSB rms from 5 mm and 368 LSB rms from 2 mm for every tile with DARK and CONTRAST
clear and no pixel above its own range. The bounds were the largest errors of the sweep down to the DARK limit
(``runs/accuracy_dark_limit.rst``), rounded up. Two-level tiles, which that sweep does not hold, break them with every
flag clear, so the specification now guarantees no bound and gives measured examples.

Cause
-----

A tile with columns 0 to 79 at 74 and columns 80 to 127 at 1,274 has P = 1,274 ≤ 18 × 74 = 1,332, M_1 = 260 and
s_2 = 5, and nothing is clamped. A second one, with columns 0 to 47 at 57 and the rest at 978, has P = 978 ≤ 1,026
and M_1 = 312. The model gives::

    A 5 mm  P 1274 m 74 M1 260 s2 5 flags none clamped 0 rms 246.04
    A 2 mm  P 1274 m 74 M1 260 s2 5 flags none clamped 0 rms 448.53
    B 5 mm  P 978 m 57 M1 312 s2 5 flags none clamped 0 rms 175.42
    B 2 mm  P 978 m 57 M1 312 s2 5 flags none clamped 0 rms 384.26

LANE_SAT, SHIFT_SAT and LOG_ERR are clear in all four runs. The error of such a tile swings with a single LSB of
level, so no sampled sweep finds its largest value. With the 5 mm table the half-dark tile at 58 and 1,042 (the
sweep's worst tile) is 215.42 LSB rms off, and one LSB more on the bright level halves that::

    58 1042 215.42
    58 1043 108.04
    58 1041 214.86
    59 1042 155.61
    58 1030 87.66
    row 29 522 186.05
    row 35 630 245.83

The lists, with the two tiles of one bright row used below, come from the model's functions, run from the repository root:

.. code-block:: python

    import numpy as np
    from model import accuracy, dark_limit as d, engine, reference

    def two_level(columns, dark, bright):
        pixels = np.full((128, 128), bright, dtype=np.int64)
        pixels[:, :columns] = dark
        return pixels

    def rms(pixels, distance_mm):
        words, response = d.filter_for(distance_mm)
        result = engine.run_tile(pixels, words)
        return result, reference.compare(result.output, reference.paganin(pixels, response))["rms"]

    for name, columns, dark, bright in (("A", 80, 74, 1274), ("B", 48, 57, 978)):
        for distance_mm in (5, 2):
            result, error = rms(two_level(columns, dark, bright), distance_mm)
            print(f"{name} {distance_mm} mm  P {result.magnitudes['P']} m {result.magnitudes['m']} "
                  f"M1 {result.magnitudes['M1']} s2 {result.shifts['s2']} flags {accuracy.flags(result) or 'none'} "
                  f"clamped {result.clamped} rms {error:.2f}")
    for dark, bright in ((58, 1042), (58, 1043), (58, 1041), (59, 1042), (58, 1030)):
        print(dark, bright, f"{rms(two_level(64, dark, bright), 5)[1]:.2f}")
    for level in (29, 35):
        pixels = np.full((128, 128), level, dtype=np.int64)
        pixels[64] = 18 * level
        print("row", level, 18 * level, f"{rms(pixels, 5)[1]:.2f}")

The figures are the model's. They were not simulated on the RTL here, and the testbench checks the RTL against the
model on its own tiles only.

Why no bound is given
---------------------

A bound that holds for every tile would need an argument over every tile that the flags leave clear, and none was
made. Such tiles reach far down. DARK clear needs M_1 ≥ 256, a row that averages about 512 LSB or more, while
CONTRAST clear lets the smallest pixel fall to P/18, so a flat tile of 29 LSB with row 64 at 522 (18 × 29) leaves
every flag clear. One internal LSB of pass 1 is 8 pixel LSB, more than a quarter of that level, and the model gives
186.05 LSB rms at 5 mm for that tile and 245.83 for the same shape at 35 and 630. A worst case over such tiles would
sit far above the measured figures, and a narrower condition (on m, for example) would still need its bound shown for
every tile it admits. We therefore took the third way: no guaranteed bound, measured examples, and the model as the
means to compute the error of a given tile exactly.

Change
------

The specification's Accuracy section states that the engine guarantees no error bound for any tile, whatever its
flags, and gives a table of measured examples with the two-level tiles among them. DARK and CONTRAST keep their
definitions, and the text no longer calls them conditions of a guarantee. The accuracy page, the README's accuracy
row and its open items, the integration notes and the review table follow. Review findings R3-1 and R3-4 ask for a
guaranteed accuracy and the range over which it holds, so both are now marked open for that part.

``model/accuracy.py`` and ``model/dark_limit.py`` lose their guarantee bands and the check that listed runs above
them (``dark_limit --bands`` included). The ladder, distance, hot and DARK-limit runs print the same tables as before
and check nothing. Of the model's tests, the two that tested the bands keep only their other parts
(``test_flagged_tiles`` and ``test_dark_limit_divisor``), and ``test_textured_tile_at_the_dark_limit`` still pins
18.57 and 25.32 LSB rms for the textured tile of seed 12 divided by 41, without comparing them with a band. The
sweep was run again after the change and gave the same tables.

Not checked
-----------

No search for the largest error of any class of tile was made. The two-level tiles were not added to the sweep, and
the testbench did not run them.
