Accuracy
========

The bit-exact model in ``model/`` is compared with a floating-point Paganin computation of the same tiles: a float64
FFT of the 128 × 128 tile, the exact Lorentzian H, an inverse FFT and −ln of the real part, cropped to the centre.
Errors are in output LSB (1/2048 of −ln) over the 96 × 96 output. Unless a table says otherwise, the model runs with
the specification's rules: ``FFT_WIDTH`` 14, h = 0, the signed pass 4 shift and half-to-even halving in pass 1 only.
The default coefficient table is for a 0.65 µm pixel, a 5 mm propagation distance and water at 20 keV
(δ = 5.76e−7, μ = 80.96 /m), which gives zδ/μ = 3.56e−11 m² or 84.2 pixel². Every table below is the output of the
command named above it, run from the repository root, and nothing in it was edited.

The tiles are built by ``model/tiles.py`` from fixed seeds. The textured tile has transmission 0.3 to 0.9 with
coarse and fine structure, and the ladder divides it by 4, 16, 32 and 64 with rounding. The disk tile has a dark disk
(0.05) on a bright ground (0.9), and the half-dark tile the same two levels side by side. The dark tile holds random
pixels of 16 to 48 LSB, and the near-black tile 0 to 3 LSB with a black square. P and m are the largest and the
smallest pixel of a tile after the pixel ceiling. From release 1.2 the engine sets CONTRAST for a tile with m = 0 or
P > 18·m, and the runs below print it as C beside DARK (D), with the number of pixels that the ceiling clamped.

The figures are measurements of these tiles, not limits, and the Uakari-PRE specification guarantees no error bound for
any tile (Accuracy).

Rounding of the forward halving
-------------------------------

Pass 1 runs before any normalization is known. A pixel of 48 LSB enters the lane as an internal value of 6, the rows
halve seven times, and half-up rounding adds a bias of up to half an LSB a stage. Pass 2's shift then raises that bias
by 2^s_2, so on dark tiles the output reads too bright, and the error doubles with every halving of the brightness.
We compared three roundings of the forward butterflies' halving: half up everywhere (the rule before this change),
half to even in pass 1 only, and half to even in every forward stage (passes 1 and 2).

``python3 -m model.accuracy ladder``

=============  =====  =================  ========  =====================  ========  ======================  ========  ==  =====  =======
Tile           P      half up rms / max  mean      pass 1 even rms / max  mean      forward even rms / max  mean      s2  flags  clamped
=============  =====  =================  ========  =====================  ========  ======================  ========  ==  =====  =======
textured       26888  4.08 / 16.0        -1.49     3.40 / 13.1            -0.50     3.87 / 15.9             -0.73     0   none   0
textured/4     6722   6.43 / 19.8        -5.14     3.69 / 13.5            -0.60     4.12 / 15.6             -1.31     2   none   0
textured/16    1681   19.45 / 39.1       -18.62    6.49 / 27.4            -4.05     5.95 / 23.1             -3.25     4   none   0
textured/32    840    34.58 / 69.6       -33.65    12.33 / 37.1           -8.42     12.64 / 41.2            -8.54     5   none   0
textured/64    420    62.92 / 125.3      -61.28    27.18 / 72.7           -3.16     27.52 / 76.9            -3.02     6   D      0
dark 16 to 48  48     621.68 / 906.0     -617.29   15.89 / 55.7           -4.64     15.89 / 55.7            -4.64     9   D      0
flat 3 LSB     3      2008.52 / 2008.5   -2008.52  2008.52 / 2008.5       -2008.52  2008.52 / 2008.5        -2008.52  11  D      0
near black     3      5872.03 / 12333.2  -1981.02  10773.75 / 12347.9     10646.07  10773.75 / 12347.9      10646.07  15  EDC    0
disk           29491  10.90 / 68.3       -0.18     11.35 / 69.9           0.58      14.08 / 104.1           0.15      0   C      0
half dark      29491  6.48 / 24.9        -0.86     5.62 / 16.1            -0.31     5.62 / 16.1             -0.31     1   C      0
flat 0.25      8192   0.13 / 0.1         -0.13     0.13 / 0.1             -0.13     0.13 / 0.1              -0.13     1   none   0
flat 0.5       16384  0.43 / 0.4         0.43      0.43 / 0.4             0.43      0.43 / 0.4              0.43      0   none   0
flat 0.7       22938  0.57 / 0.6         0.57      0.57 / 0.6             0.57      0.57 / 0.6              0.57      0   none   0
open beam      65535  3.57 / 12.9        -0.64     3.56 / 12.4            -0.25     3.72 / 15.3             -0.19     0   none   0
=============  =====  =================  ========  =====================  ========  ======================  ========  ==  =====  =======

Flags and clamped pixels are those of the pass-1-even run (D is DARK, C is CONTRAST, E is LOG_ERR). Half to even in pass
1 removes most of the bias: the mean error of textured/16 goes from −18.6 to −4.1 LSB and the dark tile from 622 to 15.9
LSB rms. Rounding pass 2 to even as well moves the dark end by less than 0.6 LSB rms either way and costs the disk tile
2.7 LSB rms and 34 LSB of peak error. Pass 2 works on data that s_2 has already brought near full scale, where half an
LSB of bias is negligible. The specification therefore rounds half to even in pass 1 and half up in pass 2.

Two rows are beyond any rounding. The 3 LSB flat tile enters as a mantissa of 2, which the conversion to 14 bits
rounds to one internal LSB, worth 8 pixel LSB, so the tile reads as 8 LSB (−ln off by 0.98). On the near-black tile
every lane input is 0 or 1, and half-to-even halving turns the lone ones to 0, so the whole tile comes out as
0x7FFF with LOG_ERR. Both tiles and every tile from textured/64 down have s_2 ≥ 6 and set DARK, and the near-black
tile, whose black square gives m = 0, sets CONTRAST as well. The disk and half-dark tiles set CONTRAST because their
levels of 0.9 and 0.05 give P = 29,491 against 18 × 1,638 = 29,484, so the tiles from which the limit of 18 was taken
lie just outside it.

Table range
-----------

Width 14 was chosen on the 5 mm table. A shorter distance gives a weaker filter, so the output keeps more of pass 1's
and pass 2's rounding noise, and sharp edges show it most. The run covers tables from 1 mm to 50 mm, with the same
pixel, δ and μ, and adds tiles of higher contrast than the disk to show what contrast costs. Its last tile is
textured/32 with one pixel in the cropped margin set to 18·m, the brightest pixel that leaves CONTRAST clear.

``python3 -m model.accuracy distance``

rms error:

===========================  ==  =============  =====  =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Tile                         s2  P / m          flags  clamped  1 mm        2 mm        3 mm        4 mm        5 mm        10 mm       20 mm       50 mm
===========================  ==  =============  =====  =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
z delta / mu (pixel2)                                           16.8        33.7        50.5        67.4        84.2        168.4       336.8       842.0
disk                         0   29491 / 1638   C      0        33.73       23.98       17.70       12.28       11.35       4.80        3.44        2.86
half dark                    1   29491 / 1638   C      0        14.33       10.92       11.76       7.07        5.62        3.96        2.59        1.82
open beam                    0   65535 / 32769  none   0        7.36        5.42        4.48        4.06        3.56        2.75        2.05        1.32
textured                     0   26888 / 10920  none   0        5.94        4.57        4.15        3.63        3.40        3.28        2.83        2.57
textured/4                   2   6722 / 2730    none   0        6.39        4.70        4.24        3.88        3.69        3.49        3.01        2.59
textured/16                  4   1681 / 683     none   0        10.81       8.40        7.07        6.43        6.49        5.43        4.73        4.79
textured/32                  5   840 / 341      none   0        22.04       17.04       14.50       13.18       12.33       10.05       8.68        7.96
textured/64                  6   420 / 171      D      0        53.82       40.56       34.15       29.67       27.18       18.91       13.76       10.18
dark 16 to 48                9   48 / 16        D      0        38.53       26.23       20.98       17.93       15.89       10.96       7.50        4.32
flat 3 LSB                   11  3 / 3          D      0        2008.52     2008.52     2008.52     2008.52     2008.52     2008.52     2008.52     2008.52
near black                   15  3 / 0          DC     0        10245.60 E  10366.42 E  10551.17 E  10678.59 E  10773.75 E  11043.29 E  11265.94 E  11476.59 E
disk 0.02                    0   29491 / 655    C      0        66.12       37.04       23.43       13.77       12.86       5.40        3.66        2.96
disk 0.01                    0   29491 / 328    C      0        89.72       42.56       26.46       15.14       13.17       5.15        3.97        3.10
half dark 0.01               1   29491 / 328    C      0        63.57       41.76       24.60       14.70       10.46       6.38        2.50        1.90
line on black                0   65530 / 0      C      0        6554.24 E   4202.78 E   2336.76 E   2433.10 E   216.47      70.55       48.67       26.36
textured/32, 18 m at (2, 2)  5   6138 / 341     none   0        24.56       19.99       17.92       16.81       15.79       14.89       12.41       11.03
===========================  ==  =============  =====  =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Max error:

===========================  ==  =============  =====  =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Tile                         s2  P / m          flags  clamped  1 mm        2 mm        3 mm        4 mm        5 mm        10 mm       20 mm       50 mm
===========================  ==  =============  =====  =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
z delta / mu (pixel2)                                           16.8        33.7        50.5        67.4        84.2        168.4       336.8       842.0
disk                         0   29491 / 1638   C      0        367.08      249.67      141.42      108.53      69.87       29.32       19.79       12.09
half dark                    1   29491 / 1638   C      0        52.26       38.21       46.26       21.75       16.14       12.45       6.83        6.13
open beam                    0   65535 / 32769  none   0        28.39       18.71       16.49       17.61       12.38       10.86       8.22        4.62
textured                     0   26888 / 10920  none   0        26.32       19.02       16.15       13.71       13.07       13.10       11.12       9.47
textured/4                   2   6722 / 2730    none   0        27.52       17.46       18.23       15.10       13.50       12.90       10.49       10.55
textured/16                  4   1681 / 683     none   0        52.55       37.92       27.05       26.41       27.42       18.00       14.22       14.66
textured/32                  5   840 / 341      none   0        65.62       48.39       42.96       42.63       37.12       28.36       21.60       17.63
textured/64                  6   420 / 171      D      0        144.91      106.66      93.14       82.52       72.68       50.78       36.90       25.01
dark 16 to 48                9   48 / 16        D      0        153.13      101.19      78.17       64.70       55.69       34.33       20.60       10.62
flat 3 LSB                   11  3 / 3          D      0        2008.52     2008.52     2008.52     2008.52     2008.52     2008.52     2008.52     2008.52
near black                   15  3 / 0          DC     0        12559.83 E  12443.71 E  12403.95 E  12373.18 E  12347.93 E  12261.54 E  12158.56 E  11994.45 E
disk 0.02                    0   29491 / 655    C      0        883.28      496.91      215.86      116.00      135.06      39.28       23.53       13.78
disk 0.01                    0   29491 / 328    C      0        1304.25     574.62      260.75      118.58      140.83      33.45       29.96       13.36
half dark 0.01               1   29491 / 328    C      0        242.55      158.13      95.27       64.36       39.36       30.94       8.95        5.75
line on black                0   65530 / 0      C      0        15435.32 E  14328.32 E  15798.66 E  16761.95 E  996.53      339.10      200.07      59.64
textured/32, 18 m at (2, 2)  5   6138 / 341     none   0        83.58       74.38       64.84       67.99       56.88       53.12       43.75       34.82
===========================  ==  =============  =====  =======  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

DARK follows s_2, which pass 1 fixes before the table is used, and CONTRAST follows the pixels, so neither depends on
the distance. In this run, over tables from 5 mm to 50 mm (zδ/μ from 84.2 to 842 pixel²), every tile with DARK, CONTRAST
and the clamped count all clear stays at or below 15.79 LSB rms, and from 2 mm (33.7 pixel²) at or below 19.99, both on
the last tile. Without its bright pixel, textured/32 is 12.33 and 17.04. The disk and half-dark tiles, which set
CONTRAST, are at most 11.35 LSB rms off from 5 mm and 23.98 from 2 mm, both the disk. Its sharp edge gives peak errors
of 250 LSB at 2 mm and 70 at 5 mm, and at 1 mm it reaches 33.7 LSB rms. Higher contrast costs accuracy at short
distances: a disk of 0.02 (m = 655) is 37 LSB rms at 2 mm and 12.9 at 5 mm, and a bright line on a black tile, whose
output is mostly far below P, is 216 LSB rms at 5 mm and raises LOG_ERR at 4 mm and below. The tiles of this run stop at
textured/32, well above the DARK limit, and the run below goes down to it.

The last tile, textured/32 with a pixel of 0x17FA (6,138 = 18 × 341) in the margin and the ceiling at its reset value,
holds a pixel above the tile's own range that no flag shows. CONTRAST cannot show it because the pixel is exactly 18·m,
and CLAMPED_PIXELS shows it only once software lowers PIXEL_CEILING (see One bright pixel).

Down to the DARK limit
----------------------

DARK is set from s_2 of 6, that is M_1 of 255 or less, so every tile from M_1 = 256 up leaves it clear. This run takes
the textured tile with seeds 1 to 12, the open-beam tile with seeds 1 to 4, the disk and half-dark tiles with their dark
level at 0.05 and at 0.2 on 0.9, and the flat tile of 1.0. It divides each tile by 1 and up in steps of 1/16, rounding
half up, until M_1 falls below 256, so the integer divisors of the ladder are among them, and runs every divided tile
with the tables for 2, 3, 4, 5, 10, 20 and 50 mm: 18,123 tiles and 126,861 runs. The first table gives, for each kind
and s_2, the largest rms error over the runs with DARK, CONTRAST and the clamped count all clear, over the tables from 5
mm and from 2 mm. Tiles are named by kind, seed and divisor.

``python3 -m model.dark_limit --jobs 8``

=============  ==  =============  =====  =====  =========  =========  ===================================
Tile           s2  M1             tiles  clear  from 5 mm  from 2 mm  where, from 2 mm
=============  ==  =============  =====  =====  =========  =========  ===================================
textured       0   8208 to 11432  66     66     4.61       5.97       textured 6/1.25, M1 8368, 2 mm
textured       1   4104 to 8152   251    251    4.60       6.04       textured 10/2.5, M1 4232, 2 mm
textured       2   2052 to 4088   503    503    4.94       6.23       textured 4/5.5625, M1 2056, 2 mm
textured       3   1024 to 2040   1012   1012   6.24       7.82       textured 10/9.8125, M1 1080, 2 mm
textured       4   512 to 1020    2035   2035   9.13       11.97      textured 8/21.375, M1 520, 2 mm
textured       5   256 to 508     4013   4013   19.50      26.30      textured 12/41.5, M1 256, 2 mm
open beam      0   8208 to 25976  139    139    5.11       7.72       open beam 2/2.9375, M1 8800, 2 mm
open beam      1   4104 to 8184   201    201    5.42       7.80       open beam 2/6.0625, M1 4264, 2 mm
open beam      2   2048 to 4092   405    405    5.53       8.00       open beam 2/11.6875, M1 2212, 2 mm
open beam      3   1024 to 2040   809    809    6.11       8.90       open beam 3/24.375, M1 1048, 2 mm
open beam      4   512 to 1020    1625   1625   8.26       11.13      open beam 1/49.0625, M1 524, 2 mm
open beam      5   256 to 508     3210   3210   12.42      15.41      open beam 2/96.8125, M1 264, 2 mm
disk           0   8428 to 14748  13     2      11.23      24.58      disk/1.0625, M1 13880, 2 mm
disk           1   4140 to 8136   29     12     11.47      27.63      disk/3.5625, M1 4140, 2 mm
disk           2   2052 to 4068   58     26     15.62      36.47      disk/5.875, M1 2512, 2 mm
disk           3   1024 to 2036   116    55     23.75      55.06      disk/13.6875, M1 1080, 2 mm
disk           4   512 to 1016    232    125    43.51      100.96     disk/24.625, M1 600, 2 mm
disk           5   256 to 508     461    242    70.94      139.76     disk/39.9375, M1 368, 2 mm
disk 0.2       0   8428 to 14748  13     13     7.86       12.62      disk 0.2/1.75, M1 8428, 2 mm
disk 0.2       1   4140 to 8136   29     29     8.41       13.20      disk 0.2/3.5625, M1 4140, 2 mm
disk 0.2       2   2052 to 4068   58     58     10.25      15.59      disk 0.2/6.5625, M1 2248, 2 mm
disk 0.2       3   1024 to 2036   116    116    17.03      25.77      disk 0.2/14, M1 1056, 2 mm
disk 0.2       4   512 to 1016    232    232    25.55      40.03      disk 0.2/16.9375, M1 872, 2 mm
disk 0.2       5   256 to 508     461    461    49.39      66.89      disk 0.2/47.625, M1 312, 2 mm
half dark      1   4152 to 7784   15     4      12.49      18.62      half dark/1.6875, M1 4616, 2 mm
half dark      2   2076 to 4016   30     12     22.26      31.34      half dark/2.875, M1 2704, 2 mm
half dark      3   1024 to 2040   62     27     53.46      88.47      half dark/6.5625, M1 1184, 2 mm
half dark      4   512 to 1016    123    60     77.19      133.56     half dark/13.6875, M1 568, 2 mm
half dark      5   256 to 508     244    130    215.42     367.69     half dark/28.3125, M1 272, 2 mm
half dark 0.2  0   8480 to 9012   2      2      3.45       4.33       half dark 0.2/1.0625, M1 8480, 2 mm
half dark 0.2  1   4120 to 8008   18     18     8.52       9.87       half dark 0.2/2.0625, M1 4368, 2 mm
half dark 0.2  2   2060 to 4008   35     35     9.39       10.82      half dark 0.2/4.0625, M1 2220, 2 mm
half dark 0.2  3   1024 to 2032   71     71     21.70      25.60      half dark 0.2/6.5625, M1 1376, 2 mm
half dark 0.2  4   512 to 1016    142    142    43.46      52.50      half dark 0.2/15.5, M1 584, 2 mm
half dark 0.2  5   256 to 508     283    283    82.60      99.62      half dark 0.2/33.5625, M1 272, 2 mm
flat 1.0       0   8192 to 16384  17     17     0.51       0.51       flat 1.0/1.9375, M1 8456, 2 mm
flat 1.0       1   4096 to 7944   32     32     1.14       1.14       flat 1.0/3.0625, M1 5352, 2 mm
flat 1.0       2   2048 to 4032   64     64     2.28       2.28       flat 1.0/5.75, M1 2852, 2 mm
flat 1.0       3   1024 to 2032   128    128    4.90       4.90       flat 1.0/15.375, M1 1068, 2 mm
flat 1.0       4   512 to 1020    258    258    10.00      10.00      flat 1.0/30.9375, M1 532, 2 mm
flat 1.0       5   256 to 508     512    512    19.86      19.86      flat 1.0/62.625, M1 264, 2 mm
=============  ==  =============  =====  =====  =========  =========  ===================================

=====  ==========  ======  ================================  ======  ================================
Table  clear runs  rms     where                             max     where
=====  ==========  ======  ================================  ======  ================================
2 mm   17435       367.69  half dark/28.3125, M1 272, 2 mm   899.85  disk/39.9375, M1 368, 2 mm
3 mm   17435       312.44  half dark/28.3125, M1 272, 3 mm   664.13  half dark/28.3125, M1 272, 3 mm
4 mm   17435       255.81  half dark/28.3125, M1 272, 4 mm   547.00  half dark/28.3125, M1 272, 4 mm
5 mm   17435       215.42  half dark/28.3125, M1 272, 5 mm   493.56  half dark/28.3125, M1 272, 5 mm
10 mm  17435       119.69  half dark/28.3125, M1 272, 10 mm  248.88  half dark/28.3125, M1 272, 10 mm
20 mm  17435       66.29   half dark/28.3125, M1 272, 20 mm  141.78  half dark/28.3125, M1 272, 20 mm
50 mm  17435       39.10   half dark/27.4375, M1 288, 50 mm  67.04   half dark/28.3125, M1 272, 50 mm
=====  ==========  ======  ================================  ======  ================================

The errors grow as M_1 falls, most of all over the last halving before the DARK limit (s_2 = 5), and tiles with a broad
uniform dark area grow fastest. The textured tiles reach 19.50 LSB rms from 5 mm and 26.30 from 2 mm, on seed 12 divided
by 41.5 at M_1 = 256. The half-dark tile divided by 28.3125 (P = 1,042, m = 58) has CONTRAST clear and is 215.42 and
367.69 LSB rms off, nearly all of it in the dark half (``runs/accuracy_dark_limit.rst``). At full brightness the disk
and half-dark tiles set CONTRAST, but the rounding of a divided tile often brings P back to 18·m or below, and the
columns tiles and clear show how often. With a dark level of 0.2, a contrast of 4.5, they still reach 82.60 and 99.62
LSB rms. No run sets LANE_SAT, SHIFT_SAT or LOG_ERR, and the run ends with ``18123 tiles, 126861 runs``.

The largest figures depend on where the divisors fall, so they bound nothing. In steps of 1/4 (``--steps 4``, 4,586
tiles) the same run found at most 144.28 LSB rms from 5 mm and 252.89 from 2 mm, on the half-dark tile divided by 22.5.
The sweep's two-level tiles keep the half-dark tile's split into equal halves and its ratio of 18, and other splits and
levels go further with every flag clear. Columns 0 to 79 at 74 and the rest at 1,274 are 246.04 LSB rms off at 5 mm and
448.53 at 2 mm (``runs/accuracy_bound.rst``).

One bright pixel
----------------

The pass 4 shift comes from the largest pixel P of the whole tile, margins included, so one hot pixel costs the tile
bits in pass 4 even where it is cropped away. The run puts one pixel of 0xFFFA in the cropped margin (row 2,
column 2), or 0xFFFF in the dark half of the half-dark tile, and repeats each tile with PIXEL_CEILING at its reset
value and at 2^b − 1, where b is the bit length of the clean tile's largest pixel. The last two rows put the brightest
pixel that leaves CONTRAST clear, 18·m, in the margin of textured/16 (0x3006 = 18 × 683) and textured/32
(0x17FA = 18 × 341).

``python3 -m model.accuracy hot``

===========  ==================  ============  ==  =====  =============  ==  =====  =======  ============  ==  =====  =======
Tile         Pixel               clean         s4  flags  ceiling off    s4  flags  ceiling  with ceiling  s4  flags  clamped
===========  ==================  ============  ==  =====  =============  ==  =====  =======  ============  ==  =====  =======
textured     0xFFFA at (2, 2)    3.40 / 13.1   -1  none   4.38 / 20.9    -2  none   0x7FFF   3.63 / 14.1   -1  none   1
textured/4   0xFFFA at (2, 2)    3.69 / 13.5   -1  none   11.11 / 44.5   -4  C      0x1FFF   3.69 / 14.2   -1  none   1
textured/16  0xFFFA at (2, 2)    6.49 / 27.4   -1  none   37.48 / 128.8  -6  C      0x07FF   6.47 / 26.9   -1  none   1
half dark    0xFFFA at (2, 2)    5.62 / 16.1   -2  C      12.47 / 66.0   -3  C      0x7FFF   7.12 / 40.9   -2  C      1
half dark    0xFFFF at (64, 40)  5.62 / 16.1   -2  C      13.73 / 157.5  -3  C      0x7FFF   9.91 / 66.0   -2  C      1
textured/16  0x3006 at (2, 2)    6.49 / 27.4   -1  none   12.47 / 45.5   -4  none   0x07FF   6.47 / 26.9   -1  none   1
textured/32  0x17FA at (2, 2)    12.33 / 37.1  -1  none   15.79 / 56.9   -4  none   0x03FF   12.33 / 37.1  -1  none   1
===========  ==================  ============  ==  =====  =============  ==  =====  =======  ============  ==  =====  =======

Each run is measured against the float retrieval of the tile that the engine processes, after the ceiling. With the
reset ceiling, textured/16 goes from 6.49 to 37.5 LSB rms (s_4 from −1 to −6), nearly six times its clean error, so
the pixel ceiling is needed. With the suggested ceiling every tile returns to its clean s_4 and to within 4.3 LSB
rms of its clean figure. The half-dark rows keep a little of the loss, because the clamped pixel still sits at 0x7FFF
in the dark half, a feature of contrast 20 that the tile then contains.

From release 1.2 CONTRAST shows the pixel of 0xFFFA on textured/4 and textured/16, because it is more than 18 times
their smallest pixel, and the half-dark tile sets CONTRAST with or without the hot pixel. On textured the pixel costs
less than 1 LSB rms and sets no flag. A pixel of 18·m sets no flag either, and it lowers s_4 by 3 on both tiles:
textured/16 goes from 6.49 to 12.47 LSB rms and textured/32 from 12.33 to 15.79. With the suggested ceiling both
tiles come back to within 0.1 LSB rms of their clean figures, and CLAMPED_PIXELS counts the pixel.

Pass 3 column-sum limit
-----------------------

Pass 3's shift s_3 = shift_for(S_2, 32,640) cannot go below 0. When S_2 is above 32,640, s_3 is 0 and the column
inverse transform can exceed the lane's range, which the lane saturates and reports as LANE_SAT. An all-pass table
with one bright row does it, and so does the default table on a full-scale tile with one dark row.

``python3 -m model.accuracy pass3``

==========================  ========  ======  ==  =============  ========  ===========
Tile                        Table     S2      s3  pass 3 frames  LANE_SAT  rms / max
==========================  ========  ======  ==  =============  ========  ===========
flat 0.5, row 32 at 0xFFFA  all-pass  32,768  0   1              1         0.44 / 0.6
flat 0.5, row 0 at 0xFFFA   all-pass  32,768  0   1              1         0.43 / 0.4
flat 0.5, row 5 at 0xFFFA   all-pass  39,488  0   1              1         3.45 / 8.4
flat 0.5, row 64 at 0xFFFA  all-pass  32,512  0   0              0         1.63 / 15.4
0xFFFF, row 64 at 0         5 mm      33,984  0   1              1         0.89 / 3.6
0xFFFF, row 5 at 0          5 mm      34,413  0   1              1         0.75 / 2.2
0xFFFF                      5 mm      32,764  0   0              0         0.47 / 0.5
==========================  ========  ======  ==  =============  ========  ===========

Every case with S_2 above the limit saturates in exactly one column frame (the DC column), sets LANE_SAT and is
within 3.5 LSB rms of the float result. The all-pass row at 64 stays below the limit and shows that the 15 LSB peak
of these all-pass tiles comes from the tile and table, not from the clip. The cases ``pass3_allpass`` and
``stage_overflow`` in ``tests/cases`` are the first and fifth rows.

Choice of h
-----------

A halving inverse stage throws away one bit of a value that pass 3's normalization has already brought near full
scale, and with h of 1 or more the pass 3 rule lets a column dominated by one point shift past 16 bits. The sweep at
a width of 16 with half-up rounding shows it (rms / max error, S shift saturation, E log error), from
``python3 -m model.accuracy review --width 16 --rounding up``:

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

Checks of the plan review
-------------------------

``python3 -m model.accuracy`` (the ``review`` run) also repeats the plan review's cases with the specified rules and
fails on a miss. Flat tiles of 0.5 and 0.25 give −ln of the input exactly on every pixel, 0x058C and 0x0B17 (DR-2). A
pixel of 0x8000 enters as 0x4000 and 0xFFFF as 0x7FFF, and the open-beam tile gives only negative outputs with no log
error (DR-3). A real part of one LSB at E_4 = −9 gives 0x7FFF with ``log_error`` in place of a wrapped value, and
every cropped output of the near-black tile carries LOG_ERR at 0x7FFF (DR-10). The run ends with
``0 design-review checks failed``.
