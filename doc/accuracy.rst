Accuracy
========

The bit-exact model in ``model/`` is compared with a floating-point Paganin computation of the same tiles: a float64
FFT of the 128 × 128 tile, the same Lorentzian H, an inverse FFT and −ln of the real part, cropped to the centre.
Errors are in output LSB (1/2048). The coefficient table is the model's default: a 0.65 µm pixel, a 5 mm propagation
distance, and water at 20 keV (δ = 5.76e−7, μ = 80.96 /m). The figures come from ``python3 -m model.accuracy`` with
the specification's shift rules, at the chosen ``FFT_WIDTH`` of 14 (see the FFT width trial in ``runs/``) and, for
comparison, at 16 (``--width 16``).

Choice of h
-----------

A halving inverse stage throws away one bit of a value that pass 3's normalization has already brought near full
scale, and with h of 1 or more the pass 3 rule (s_3 from the column sums) lets a column dominated by one point shift
past 16 bits. The sweep at a width of 16 shows it (rms / max error, S shift saturation, E log error):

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

rms / max error in LSB at widths 14 and 16, with the shifts and the exponent at a width of 14.

.. list-table::
   :header-rows: 1

   * - Tile
     - Width 14
     - Width 16
     - s_2, s_3, s_4
     - E_4
     - Flags
   * - flat 0.25
     - 0.13 / 0.13
     - 0.13 / 0.13
     - 1, 1, −1
     - 0
     - 
   * - flat 0.5
     - 0.43 / 0.43
     - 0.43 / 0.43
     - 0, 1, −1
     - 1
     - 
   * - flat 0.7
     - 0.57 / 0.57
     - 0.43 / 0.43
     - 0, 1, −1
     - 1
     - 
   * - textured
     - 4.08 / 16.0
     - 1.54 / 6.0
     - 0, 1, −1
     - 1
     - 
   * - dark disk on a bright tile
     - 10.9 / 68.3
     - 5.33 / 45.3
     - 0, 0, 0
     - 1
     - 
   * - half dark
     - 6.48 / 24.9
     - 2.04 / 9.1
     - 1, 1, −2
     - 1
     - 
   * - open beam (0x8000 to 0xFFFF)
     - 3.57 / 12.9
     - 1.90 / 7.0
     - 0, 0, −1
     - 2
     - LANE_SAT at 14
   * - full scale (0xFFFF)
     - 0.47 / 0.47
     - 0.47 / 0.47
     - 0, 0, −1
     - 2
     - LANE_SAT at 14
   * - dark (16 to 48 LSB)
     - 622 / 906
     - 186 / 290
     - 9, 1, −1
     - −8
     - 
   * - near black (3 LSB)
     - 5,872 / 12,333
     - 2,202 / 9,357
     - 11, 1, 0
     - −11
     - LANE_SAT, LOG_ERR (990 outputs at 0x7FFF)

Flat tiles of 0.5 and 0.25 give −ln of the input exactly on every pixel, 0x058C and 0x0B17 (DR-2). A pixel of 0x8000
enters as 0x4000 and 0xFFFF as 0x7FFF, and the open-beam tile gives only negative outputs with no log error (DR-3).
At a width of 14 the lane's input conversion rounds a mantissa of 32,766 or more up to 2^13 and clips it by one LSB,
and that clip sets LANE_SAT, so open-beam and full-scale tiles report LANE_SAT although no stage overflows. A
real part of one LSB at E_4 = −9 gives 0x7FFF with ``log_error`` in place of a wrapped value (DR-10).

Known limits
------------

The figures at a width of 14 are two to three times those at 16, the price of the smaller lane. Dark tiles lose
precision in pass 1, which runs before any shift is known. A pixel of 3 LSB enters as a mantissa of 2,
the row transform halves seven times, and the round-half-up halving adds a bias of up to half an LSB a stage that
pass 2's shift then raises by 2^12. On the near-black tile this bias forms a bright band around column 0 that
saturates pass 4, and 990 of its 9,216 outputs read 0x7FFF with LOG_ERR set, so software sees the tile flagged. Tiles
of 16 to 48 LSB are 622 LSB rms off (about 0.3 in −ln) without any flag. Rounding the halving butterflies half to
even would bring the dark tile to 23 LSB rms at a width of 16 (model option ``--rounding even``) at a cost of 0.2 LSB rms on the
textured tile. This is not adopted, and the figures above are for the design as built.
