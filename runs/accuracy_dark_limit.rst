Accuracy down to the DARK limit
===============================

The bounds that this record set were withdrawn later, since two-level tiles with every flag clear exceed them
(``runs/accuracy_bound.rst``).

The specification guaranteed 13 LSB rms from 5 mm and 25 LSB rms from 2 mm for every tile with DARK and CONTRAST
clear and no pixel above its range. DARK is set from s_2 of 6, that is M_1 of 255 or less, so every tile from
M_1 = 256 up carries no flag. The bounds had been measured on the ladder and distance runs, whose darkest tile
without DARK is textured/32 (P = 840, s_2 = 5). Nothing between that tile and the DARK limit had been run.

Cause
-----

The textured tile of seed 12 divided by 41 with rounding has P = 697, m = 321, M_1 = 264 and s_2 = 5, and DARK,
CONTRAST and the clamped count are all clear. The model gives 18.57 LSB rms at 5 mm and 25.32 at 2 mm, above both
bands (``test_textured_tile_at_the_dark_limit`` in ``model/test_model.py`` pins these figures). The
same tile for seeds 1 to 12, divided by 38 to 44, is no exception::

    60 of 84 tiles with every flag clear, 38 of them above 13 LSB rms at 5 mm

That count comes from the model's functions run from the repository root:

.. code-block:: python

    from model import accuracy, dark_limit as d, engine, reference, tiles
    words, response = d.filter_for(5)
    clear = above = 0
    for seed in range(1, 13):
        for divisor in range(38, 45):
            pixels = d.divided(tiles.textured(seed=seed), divisor * d.STEPS_PER_UNIT)
            result = engine.run_tile(pixels, words)
            if not accuracy.flagged(result):
                clear += 1
                above += reference.compare(result.output, reference.paganin(pixels, response))["rms"] > 13
    print(f"{clear} of 84 tiles with every flag clear, {above} of them above 13 LSB rms at 5 mm")

The engine's output equals the model bit for bit, so the arithmetic is as specified and the bounds were wrong.

Sweep
-----

``python3 -m model.dark_limit --jobs 4`` divides each tile by 1 and up in steps of 1/16, rounding half up, until
M_1 falls below 256, and runs every divided tile with the tables for 2, 3, 4, 5, 10, 20 and 50 mm at width 14. The
tiles are the textured tile with seeds 1 to 12, the open-beam tile with seeds 1 to 4, the disk and half-dark tiles
(0.05 on 0.9, and 0.2 on 0.9) and the flat tile of 1.0: 18,123 tiles and 126,861 runs, which took 21 minutes on four
processes. A run counts toward the bounds when DARK, CONTRAST and the clamped count are all clear. Its tables are on
the accuracy page under Down to the DARK limit.

The textured tiles reach 19.50 LSB rms from 5 mm and 26.30 from 2 mm, both on seed 12 divided by 41.5 (M_1 = 256),
the open-beam tiles 12.42 and 15.41 and the flat tile 19.86. The tiles with broad uniform dark areas go much further.
The half-dark tile divided by 28.3125 (P = 1,042, m = 58, so CONTRAST is clear) is 215.42 LSB rms off at 5 mm and
367.69 at 2 mm, and its error sits in the dark half::

    5 mm: dark half mean 267.1, rms 304.5; bright half rms 10.8
    2 mm: dark half mean 455.3, rms 519.9; bright half rms 11.2

.. code-block:: python

    from model import dark_limit as d, engine, reference, tiles
    pixels = d.divided(tiles.half_dark(), 453)          # 28.3125
    dark = pixels[16:112, 16:112] == pixels.min()
    for distance_mm in (5, 2):
        words, response = d.filter_for(distance_mm)
        error = engine.run_tile(pixels, words).output - reference.paganin(pixels, response) / reference.LSB
        print(f"{distance_mm} mm: dark half mean {error[dark].mean():.1f}, "
              f"rms {(error[dark] ** 2).mean() ** 0.5:.1f}; bright half rms {(error[~dark] ** 2).mean() ** 0.5:.1f}")

The largest figures depend on where the divisors fall. The same sweep in steps of 1/4
(``python3 -m model.dark_limit --jobs 4 --steps 4``, 4,586 tiles) found at most 144.28 LSB rms from 5 mm and 252.89
from 2 mm, on the half-dark tile divided by 22.5.

Fix
---

The guarantee bands in ``model/accuracy.py`` are now 216 LSB rms from 5 mm and 368 LSB rms from 2 mm, the largest
rms errors of the sweep rounded up to a whole LSB, and the specification, the accuracy page, the review table and the
README's results give the same figures. The ladder, distance and hot runs end with 2, 18 and 0 runs above the bands
and no flag miss, and the sweep ends with::

    126861 runs, 0 above the guarantee, 0 flag misses (DARK, CONTRAST and clamped all clear)

With the old bands the sweep fails and exits with status 1 (``--steps 4 --bands 5=13 2=25``)::

    32102 runs, 2755 above the guarantee, 2057 flag misses (DARK, CONTRAST and clamped all clear)

The three model tests of the bands fail on a copy of the model with the old bands.

.. list-table::
   :header-rows: 1

   * - Band
     - Bound before
     - Largest measured before
     - Bound now
     - Largest measured now
   * - 5 to 50 mm
     - 13 LSB
     - 12.33 (textured/32, 5 mm)
     - 216 LSB
     - 215.42 (half dark divided by 28.3125, 5 mm)
   * - 2 to 50 mm
     - 25 LSB
     - 17.04 (textured/32, 2 mm)
     - 368 LSB
     - 367.69 (half dark divided by 28.3125, 2 mm)

Not checked
-----------

The bounds hold for the runs of the sweep and no others. Steps finer than 1/16, other seeds, other shapes of dark
area, tables between the listed distances and widths other than 14 were not run, and the step from 1/4 to 1/16 raised
the largest figures by about half, so a finer search may find more. The testbench did not run the divided tiles. The
bounds rest on the model's agreement with the RTL, which the testbench checks on its own tiles.
