Accuracy
========

The bit-exact model in ``model/`` is compared with a floating-point Paganin computation of the same tiles: a float64
FFT of the 128 × 128 tile, the same Lorentzian H, an inverse FFT and −ln of the real part, cropped to the centre.
Errors are in output LSB (1/2048). The coefficient table is the model's default: a 0.65 µm pixel, a 5 mm propagation
distance, and water at 20 keV (δ = 5.76e−7, μ = 80.96 /m). The figures come from ``python3 -m model.accuracy`` at
``FFT_WIDTH`` = 16 with the specification's shift rules.

Choice of h
-----------

A halving inverse stage throws away one bit of a value that pass 3's normalization has already brought near full
scale, and with h of 1 or more the pass 3 rule (s_3 from the column sums) lets a column dominated by one point shift
past 16 bits. The sweep shows it (rms / max error, S shift saturation, E log error):

.. list-table::
   :header-rows: 1

   * - h
     - flat 0.7
     - textured
     - disk
     - half dark
   * - 0
     - 0.4 / 0
     - 1.5 / 6
     - 5.3 / 45
     - 2.0 / 9
   * - 1
     - 690 / 690 S
     - 317 / 355 S
     - 5.3 / 45
     - 18,168 / 29,657 SE
   * - 3
     - 3,529 / 3,529 S
     - 3,148 / 4,039 S
     - 15,408 / 31,416 SE
     - 19,574 / 30,560 SE

We use h = 0: no inverse stage halves, and every stage saturates.

Figures at h = 0
----------------

.. list-table::
   :header-rows: 1

   * - Tile
     - rms (LSB)
     - max (LSB)
     - Saturated outputs
     - s_2, s_3, s_4
     - E_4
   * - flat 0.25
     - 0.13
     - 0.13
     - 0
     - 1, 1, −1
     - 0
   * - flat 0.5
     - 0.43
     - 0.43
     - 0
     - 0, 1, −1
     - 1
   * - flat 0.7
     - 0.43
     - 0.43
     - 0
     - 0, 1, −1
     - 1
   * - textured
     - 1.54
     - 6.01
     - 0
     - 0, 1, −1
     - 1
   * - dark disk on a bright tile
     - 5.33
     - 45.3
     - 0
     - 0, 0, 0
     - 1
   * - half dark
     - 2.04
     - 9.13
     - 0
     - 1, 1, −2
     - 1
   * - open beam (0x8000 to 0xFFFF)
     - 1.90
     - 7.02
     - 0
     - 0, 0, −1
     - 2
   * - full scale (0xFFFF)
     - 0.47
     - 0.47
     - 0
     - 0, 0, −1
     - 2
   * - dark (16 to 48 LSB)
     - 185.6
     - 290.3
     - 0
     - 9, 1, −1
     - −8
   * - near black (3 LSB)
     - 2,202
     - 9,357
     - 253, LANE_SAT and LOG_ERR
     - 12, 1, 0
     - −12

Flat tiles of 0.5 and 0.25 give −ln of the input exactly on every pixel, 0x058C and 0x0B17 (DR-2). A pixel of 0x8000
enters as 0x4000 and 0xFFFF as 0x7FFF, and the open-beam tile gives only negative outputs with no log error (DR-3). A
real part of one LSB at E_4 = −9 gives 0x7FFF with ``log_error`` in place of a wrapped value (DR-10).

Known limits
------------

Dark tiles lose precision in pass 1, which runs before any shift is known. A pixel of 3 LSB enters as a mantissa of 2,
the row transform halves seven times, and the round-half-up halving adds a bias of up to half an LSB a stage that
pass 2's shift then raises by 2^12. On the near-black tile this bias forms a bright band around column 0 that
saturates pass 4, and 253 of its 9,216 outputs read 0x7FFF with LOG_ERR set, so software sees the tile flagged. Tiles
of 16 to 48 LSB are 186 LSB rms off (about 0.09 in −ln) without any flag. Rounding the halving butterflies half to
even would bring the dark tile to 23 LSB rms (model option ``--rounding even``) at a cost of 0.2 LSB rms on the
textured tile. This is not adopted, and the figures above are for the design as built.
