Uakari-PRE specification
========================

Uakari-PRE retrieves phase from synchrotron projections one tile at a time. A tile is 128 × 128 pixels of normalized
transmission, padded by 16 pixels on each side, and the engine returns the 96 × 96 centre as a phase map. The work is a
2-D FFT, a Lorentzian low-pass 1/(1 + zδ|k|²/μ), an inverse 2-D FFT and −ln of the real part. We do it in four passes
over a tile store, with four streaming FFT lanes side by side and one filter unit behind them. A camera processor
carries eight engines, and a 2,048 × 2,048 projection is 484 tiles.

This page is the plan the RTL, the testbench and the layout are built to. Ports, registers and stream timing are in
`Interfaces <interface.rst>`__, and what the chip integrator needs is in `Integration notes <integration.rst>`__.
The review of the plan is kept in `Design review <design_review.rst>`__.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Macros
   * - Top
     - ``uakari_pre``
     - 1
     - tile store, pass sequencer, stream stages, APB block, reset synchronizers
     - 16 × ``fakeram_256x128`` (``store_bank``)
   * - Partition A
     - ``fft_lane``
     - ``u_lane0`` to ``u_lane3``
     - 128-point FFT and IFFT, one point per cycle
     - 1 × ``fakeregfile_64x64`` (``delay_ram``)
   * - Partition B
     - ``paganin_filter``
     - ``u_filter``
     - Lorentzian filter, −ln, coefficient table
     - 5 × ``fakeram_256x64`` (``coef_bank``)

Every macro, clock gate and synchronizer sits behind a wrapper. The kit's fakeram models do not match the macros (the
64x64 model has the wrong ports, and all of them OR their writes), so the project has its own models in
``rtl/macro_models``, written from the abstracts' pins. A macro's read data is valid only in the cycle after a read, and
the models drive X in every other cycle.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input pixel
     - unsigned 16 bits, 15 fraction bits (1.0 is 0x8000)
   * - Store point
     - signed 16-bit real and imaginary mantissas, one tile exponent E (signed 8 bits); a mantissa m stands for
       m × 2^(E−15)
   * - Lane internal component
     - signed ``FFT_WIDTH`` bits (14, chosen from 14 to 18 by the cell count of trial synthesis)
   * - Twiddle factor
     - signed 16 bits, 14 fraction bits
   * - Filter coefficient
     - unsigned 16 bits, 15 fraction bits
   * - Output phase value
     - signed 16 bits, 11 fraction bits

We write rnd(x, n) for ⌊(x + 2^(n−1)) / 2^n⌋, a right shift by n that rounds half up, and sat(x, w) for x clamped to
the signed w-bit range. Every stage works exactly and then rounds and saturates as stated, and the Python reference
model in ``model/`` does the same arithmetic bit for bit.

The input stage first replaces every pixel above PIXEL_CEILING by PIXEL_CEILING (see Pixel ceiling). It then turns
a pixel p into the mantissa min(rnd(p, 1), 32767) with an imaginary part of 0 and starts the tile exponent at 1. A
pixel of 1.0 or more therefore never turns negative, and 0xFFFF gives 0x7FFF (DR-3).

Lane arithmetic
---------------

A lane transforms 128-point frames, one point per enabled cycle, in a single-path delay feedback pipeline of seven
radix-2 stages. It converts each 16-bit port value v to W bits on the way in. For W below 16 it clamps v to
2^15 − 2^(16−W) and rounds, rnd(min(v, 32,764), 2) at W = 14, so port values of 32,764 to 32,767 all give 8,191 and
−32,768 gives −8,192 exactly. The conversion therefore never saturates. On the way out the internal value is shifted
left by 16 − W. Above 16 bits it becomes sat(rnd(x, W − 16), 16), and a clip pulses ``saturated``. Twiddles are
tw(k, n) = (⌊cos(2πk/n)·2^14 + ½⌋, ⌊∓sin(2πk/n)·2^14 + ½⌋), with the minus sign for the forward transform. A
complex product x·w gives sat(rnd(x_r·w_r − x_i·w_i, 14), W) and sat(rnd(x_r·w_i + x_i·w_r, 14), W).

Forward (``inverse`` = 0)
   Decimation in frequency, natural order in and bit-reversed order out. Stage k (k = 0 to 6) has a span D = 64 >> k.
   In each block of 2D points, for n below D, with a = x[n] and b = x[n + D], the stage writes
   sat(half(a + b), W) to position n and sat(half(a − b), W)·tw(n, 2D) to position n + D. Every forward stage
   halves, so the transform is scaled by 1/128. With ``round_even`` low, half(x) = rnd(x, 1) rounds half up. With
   ``round_even`` high it rounds half to even: q = x >>> 1 and half(x) = q + (x[0] & q[0]).

Inverse (``inverse`` = 1)
   Decimation in time, bit-reversed order in and natural order out. Stage t (t = 0 to 6) has a span D = 1 << t. With
   p = b·tw(n, 2D), the stage writes a + p to position n and a − p to position n + D, saturated. The design allows the
   first h stages to halve with rnd(·, 1); the model found h = 0 best (see `Accuracy <accuracy.rst>`__), so no
   inverse stage halves.

In hardware the inverse runs the same seven stages in reverse order through muxes, so the single 64-sample delay line,
which is the 64x64 register file, serves the first stage of a forward transform and the last stage of an inverse one.
The shorter delay lines are flops. A saturation in any stage (a sum, a difference or a twiddle product) pulses the
lane's ``saturated`` output, which the top keeps as the sticky status bit LANE_SAT. The input conversion cannot
saturate, so LANE_SAT always means that a stage overflowed. In the model's runs that happened only when S_2 was above
pass 3's limit (see Flagged cases).

``round_even`` is registered and distributed like ``inverse``. It is sampled the same way, has the same latency
and is held for a whole pass. It has no effect in inverse mode. The top drives it high to all four lanes in
pass 1 and low in the other passes, so the halving rounds half to even in pass 1 and half up in pass 2. Pass 1 runs
before any normalization, and on a dark tile its values are a few internal LSB. Half-up rounding there adds up to
half an LSB of bias a stage, and pass 2's shift multiplies it by 2^s_2, so dark tiles read too bright. The textured
tile divided by 16 is 19.5 LSB rms off with half up and 6.5 with half to even in pass 1. Pass 2 runs on values that
s_2 has brought near full scale, where the bias is negligible, and half to even there raised the disk tile's error
from 11.4 to 14.1 LSB rms, so pass 2 keeps half up (see `Accuracy <accuracy.rst>`__).

The lane latency is 156 enabled cycles from its input pins to its output pins. A sample that is on the input pins in
enabled cycle k leaves on the output pins in enabled cycle k + 156, at the same frame position in output order.

Pass schedule
-------------

A tile takes four passes. In each pass the lanes stream frames back to back, and between passes they drain, because the
next pass needs the whole tile and a lane changes mode only when empty.

.. list-table::
   :header-rows: 1

   * - Pass
     - Lanes
     - Lane input
     - Mode
     - Filter
     - Output goes to
     - Cycles
   * - 1 row FFT
     - lane i on row 4q + i
     - input stream
     - forward, ``round_even`` 1
     - passes through
     - store, four points a word
     - 4,096
   * - 2 column FFT
     - lane i on stored column 4g + i
     - store, one word a cycle
     - forward, ``round_even`` 0
     - multiplies by H(ky, kx)
     - store, one word a cycle
     - 4,096
   * - 3 column IFFT
     - as pass 2
     - store
     - inverse
     - passes through
     - store
     - 4,096
   * - 4 row IFFT
     - lane i on row 4q + i, rows 16 to 111
     - store, one word per lane every 4 cycles
     - inverse
     - −ln of the real part
     - output stream, columns 16 to 111
     - 3,072

Because the forward passes write bit-reversed order and the inverse passes read it, every pass reads and writes the
store in plain sequential order, and no reorder buffer is needed. In the row passes lane i runs i cycles behind lane 0,
so the store sees one access a cycle and the four lanes share one 128-bit read path and one write path. In the column
passes the lanes run in step.

The loop delay D, from a bank's read address to the bank's write of the same word position, is the read latency, the
lane latency and the write latency, 5 + 156 + 9 = 170 enabled cycles. A drain lasts until the pass's last write has
reached its bank and the statistics that give the next pass its shift have settled. With both streams always ready
the drains take 170 cycles after pass 1 (one of them the stall after its last beat, see Control and stalls), 178
after pass 2, whose column sums settle last, and 171 after pass 3. Pass 4's drain ends once the lanes are empty,
after 168 cycles, and the next tile's pass 1 starts 3 cycles later. A tile then takes
3 × 4,096 + 3,072 + 170 + 178 + 171 + 168 + 3 = 16,050 cycles in steady state, the figure that the workload run of
the testbench measures and prints as ``FIGURE tile_cycles N``. At 1.1 GHz that is 68,500 tiles a second, or 142
projections a second per engine against the required 126 (18,000 cycles a tile).

Tile store
----------

The store holds 4,096 words of 128 bits in sixteen banks of 256 words. A word holds four row-adjacent points, point c
in bits 32c to 32c + 31 with the real part in the lower half. Word (r, g), for row r from 0 to 127 and column group g
from 0 to 31, lives in bank (r + g) mod 16 at address {r, g[4]}. This row skew puts consecutive rows of a column, and
the same column group of consecutive rows, in different banks, so rows and columns both stream at four points a cycle.

In the column passes a read and a write happen every cycle, the write D cycles behind the read. They fall in one bank
exactly when D + ⌊D/128⌋ or D + ⌊D/128⌋ + 1 is a multiple of 16. With D = 170 the sum is 171, which is 11 modulo 16,
so they never meet. The values to avoid near 170 are 158, 159, 174 and 175. The store wrapper asserts in simulation
that no bank ever sees two requests in a cycle. In pass 2 the write of word (j, g) falls in the cycle of the read of
(j + 42, g + 1), after the word's own read, so the passes work in place.

Normalization
-------------

Before each pass that reads the store, the read path shifts every mantissa by one tile-wide amount s, left for s of 0
to 15 with saturation (sticky bit SHIFT_SAT) and, in pass 4 only, right by −s with rnd(·, −s) for s of −1 to −15. The
pass's input exponent is the previous exponent minus s. A forward pass
adds 7 to the exponent, and an inverse pass adds h − 7. The shift comes from statistics that the write path gathers
while the previous pass writes:

* M_p, the largest of \|re\| and \|im\| over every word that pass p writes,
* S_2, the largest sum of \|re\| + \|im\| over one stored column, taken in pass 2 by four accumulators (one per lane),
* P, the largest input pixel of the tile after the pixel ceiling.

With shift_for(X, L) the largest s from 0 to 15 for which X·2^s ≤ L (15 when X is 0, and 0 when even X exceeds L):

.. list-table::
   :header-rows: 1

   * - Pass
     - Shift
     - Reason
     - Exponent after the pass
   * - 1
     - none
     - the stream is at full scale
     - E_1 = 1 + 7 = 8
   * - 2
     - s_2 = shift_for(M_1, 16,383)
     - one bit of headroom, so a twiddle rotation cannot overflow a component
     - E_2 = E_1 − s_2 + 7
   * - 3
     - s_3 = shift_for(S_2, 32,640·2^h)
     - a column's sum of magnitudes bounds every output of its inverse transform
     - E_3 = E_2 − s_3 + h − 7
   * - 4
     - s_4 = min(shift_for(M_3, 32,767), clamp(E_3 + h − 7 − (bitlen(P) − 14), −15, 15))
     - the filter's kernel is positive with unit sum, so the filtered image cannot exceed P, and we leave one bit of
       headroom for rounding
     - E_4 = E_3 − s_4 + h − 7

bitlen(P) is the number of bits of P (0 for P = 0). With h = 0 pass 3 leaves the row spectra near full scale, and the
headroom rule often asks for a right shift in pass 4: a flat tile gives s_4 = −1 and a tile with a dark half −2. The
plan allowed only left shifts, and with them the half-dark tile saturated pass 4 (706 LSB rms error), so the
specification lets s_4 go negative. The exponent E_4 goes to the filter as ``tile_exp`` and is readable
in the register TILE_EXP.

A tile with s_2 of 6 or more is dark. That is M_1 of 255 or less, roughly a tile in which no row averages more than 510
LSB (transmission 0.016), and pass 1 holds such a tile in few internal LSB, each worth 8 pixel LSB. The sequencer then
sets the sticky status bit DARK in the cycle in which it fixes s_2 for the tile. DARK does not stop or change the
processing of the tile.

From release 1.2 the sequencer also sets the sticky status bit CONTRAST, in that same cycle, for every tile whose
smallest pixel m is 0 or whose largest pixel P is above 18·m. The input stage takes P and m over the 16,384 pixels as
pass 1 takes them, after the pixel ceiling, so the zero pixels after an early ``tlast`` count and the beats dropped
after a late one do not. A tile that ends early therefore sets CONTRAST, and so does every tile while PIXEL_CEILING is
zero. CONTRAST is set once for each tile that breaks the condition, dark or not, so a tile can set DARK and CONTRAST in
the same cycle. Like DARK it does not change the processing or the tile rate. Release 1.1 has no CONTRAST bit.

Filter
------

The filter unit has four lanes with a latency of 6 enabled cycles in every mode.

.. list-table::
   :header-rows: 1

   * - ``mode``
     - Pass
     - Operation on each lane
   * - 00, 11
     - 1, 3
     - passes real and imaginary parts through
   * - 01
     - 2
     - multiplies both parts by H: sat(rnd(x·H, 15), 16)
   * - 10
     - 4
     - −ln of the real part, result on the real output, imaginary output 0

In pass 2 lane i carries stored column 4g + i, which holds kx = bitrev7(4g + i), and the lanes' common output position
j holds ky = bitrev7(j). H depends on the folded frequencies fold(k) = min(k, 128 − k). With m = bitrev5(g) the four
lanes need fold(kx) = m, 64 − m, 32 + m and 32 − m, so one table word serves them all. The words for m from 17 to 31
equal those for 32 − m with the lanes reversed, so the table holds 65 × 17 = 1,105 words of 64 bits. Word
fold(ky)·17 + m holds the lanes' coefficients in bits 15:0, 31:16, 47:32 and 63:48, and for m above 16 the filter reads
word fold(ky)·17 + (32 − m) and reverses the lanes. Word a lives in macro a >> 8 at row a mod 256. The filter counts j
from ``lane_first`` and g from the first frame after ``mode`` became 01.

The −ln of a real part y with exponent E_4 is computed as follows. If y ≤ 0 the result is 0x7FFF and ``log_error``
pulses. Otherwise k = bitlen(y) − 1 and f = y·2^(14−k) − 2^14 is a 14-bit fraction, with i = f >> 8 and u = f mod 256.
A constant table T[i] = ⌊ln(1 + i/64)·2^20 + ½⌋ for i from 0 to 64 gives ln(1 + f) ≈ T[i] + rnd((T[i+1] − T[i])·u, 8).
The sum acc = −(k + E_4 − 15)·726,817 − ln(1 + f) is in units of 2^−20, and the result is q = rnd(acc, 9). A q above
32,767 gives 0x7FFF and one below −32,768 gives 0x8000, and both pulse ``log_error`` (DR-10). The top keeps the pulses
as the sticky bit LOG_ERR.

Table writes reach the filter on ``coef_write``, ``coef_addr`` and ``coef_wdata``. The filter registers them at its
port with no reset and no enable and writes the macro in the next cycle, so a write that the APB block has acknowledged
reaches its macro whatever the core reset and the stall enable do.

Accuracy
--------

The output is compared with a floating-point Paganin retrieval of the same tile (float64 FFTs, the exact H and −ln of
the real part) over the 96 × 96 output, with errors in output LSB.

The engine guarantees no error bound for any tile, whatever its flags. No argument has been made that bounds the error
over every tile, and sampled runs cannot give one, because near the DARK limit (M_1 just above 255) the error of a
two-level tile changes by a factor of two with one LSB of level. With the 5 mm table the half-dark tile at 58 and 1,042
LSB is 215.42 LSB rms off, at 58 and 1,043 it is 108.04 and at 58 and 1,030 it is 87.66. The model does the specified
arithmetic bit for bit, so software that needs the error of a given tile can compute it exactly with the model
(``model.engine.run_tile`` against ``model.reference.paganin``, compared by ``model.reference.compare``).

The figures below are examples of what tiles reach, measured with the model at width 14. H depends on the table only
through zδ/μ over the pixel area, so a table is named by its distance for the reference pixel of 0.65 µm, δ = 5.76e−7
and μ = 80.96 /m. The 5 mm table has zδ/(μ·pixel²) = 84.2 and the 2 mm table 33.7. The two-level tiles hold their dark
level in columns 0 to 79 (74 and 1,274) and 0 to 47 (57 and 978), with the bright level in the other columns.

.. list-table::
   :header-rows: 1

   * - Tile
     - P / m
     - M_1
     - Flags
     - rms at 5 mm
     - rms at 2 mm
   * - Textured
     - 26,888 / 10,920
     - 10,272
     - none
     - 3.40
     - 4.57
   * - Textured divided by 32
     - 840 / 341
     - 320
     - none
     - 12.33
     - 17.04
   * - Textured, seed 12 divided by 41.5
     - 688 / 317
     - 256
     - none
     - 19.50
     - 26.30
   * - Half dark divided by 28.3125
     - 1,042 / 58
     - 272
     - none
     - 215.42
     - 367.69
   * - Two-level, 74 and 1,274
     - 1,274 / 74
     - 260
     - none
     - 246.04
     - 448.53
   * - Two-level, 57 and 978
     - 978 / 57
     - 312
     - none
     - 175.42
     - 384.26
   * - Disk
     - 29,491 / 1,638
     - 14,748
     - CONTRAST
     - 11.35
     - 23.98
   * - Flat, 3 LSB
     - 3 / 3
     - 4
     - DARK
     - 2,008.52
     - 2,008.52

Broad uniform dark areas give the largest errors. One internal LSB of pass 1 at width 14 is worth 8 pixel LSB, a coarse
step on a level of 58, and nearly all of the half-dark tile's error lies in its dark half, which reads too dark
(``runs/accuracy_dark_limit.rst``). Tiles without such areas measured far less. In the model's sweep down to the DARK
limit (`Accuracy <accuracy.rst>`__, Down to the DARK limit) the textured tiles reached at most 19.50 LSB rms with the
tables from 5 mm and 26.30 from 2 mm, the open-beam tiles 12.42 and 15.41 and the flat tile 19.86. Flat tiles of 0.5 and
0.25 are exact. Shorter distances give a weaker filter and larger errors. Tables below 2 mm were run at 1 mm only, where
the disk tile is 33.73 LSB rms off, and no flag shows a short table.

DARK and CONTRAST mark kinds of tile that the model's runs showed far off, and CLAMPED a tile whose pixels the ceiling
changed, so software should treat a tile with any of them as suspect. Clear flags bound nothing either. A flat tile of 3
LSB reads as 8 LSB, 2,009 LSB off, and the near-black tile (0 to 3 LSB, with DARK and CONTRAST) gives 0x7FFF with
LOG_ERR everywhere. A bright line on a black tile, with CONTRAST, is 216 LSB rms off at 5 mm and raises LOG_ERR at 4 mm
and below. CONTRAST compares P and m exactly in integers, with P and m taken over the 16,384 pixels as pass 1 takes them
(see Normalization), and on release 1.1, which has no CONTRAST bit, software can make the check itself. A pixel above
the tile's own range sets CONTRAST only when it is above 18·m, so a hot pixel of up to 18·m goes unflagged unless
PIXEL_CEILING removes it (see Pixel ceiling).

Pixel ceiling
-------------

P is the largest of all 16,384 pixels of a tile, margins included, so one hot pixel or zinger lowers s_4 and costs
the whole tile bits in pass 4. With the ceiling at its reset value, one pixel of 0xFFFA in the cropped margin takes
the textured tile divided by 16 from 6.5 to 37.5 LSB rms (s_4 from −1 to −6) and the one divided by 4 from 3.7 to
11.1. A pixel of 0xFFFF in the dark half of the half-dark tile takes it from 5.6 to 13.7 LSB rms. In release 1.1 no
flag shows this. From release 1.2 CONTRAST is set on these three tiles, because the hot pixel is more than 18 times
their smallest pixel (the half-dark tile sets it even without one). A hot pixel of up to 18·m still sets no flag. One
of 0x17FA (18 × 341) in the margin of the textured tile divided by 32 takes it from 12.3 to 15.8 LSB rms at 5 mm
(s_4 from −1 to −4). No flag shows that loss, and only the ceiling removes it.

Every pixel above PIXEL_CEILING is replaced by PIXEL_CEILING before anything uses it, and CLAMPED_PIXELS counts it.
This covers the 4,096 beats of the tile. Zero pixels after an early ``tlast`` never exceed the ceiling, and beats
dropped after a late one are neither clamped nor counted. With the reset value 0xFFFF nothing is ever clamped.

Because s_4 depends on P only through bitlen(P), software should set PIXEL_CEILING to 2^b − 1, where b is the bit length
of the largest pixel that the tile should hold (for example from the same region of the previous projection). That is
0x7FFF for a tile below a transmission of 1.0, and 0x07FF for a tile below 2,048 LSB (0.0625). A tile without outliers
is then unchanged, and the hot-pixel tiles above come back to 6.5, 3.7, 9.9 and 12.3 LSB rms. A tile that holds pixels
of 1.0 (0x8000) or more needs 0xFFFF. PIXEL_CEILING is written only while the engine is idle, so software changes it
between tiles with CTRL.RUN low. A CLAMPED_PIXELS count above the expected number of outliers shows that valid pixels
were clamped and that the ceiling was too low.

From release 1.4 the sticky status bit CLAMPED is set whenever CLAMPED_PIXELS takes a clamped pixel, also once the
count is saturated, and with IRQ_CLAMPED_EN it raises ``irq``. Software then learns of a clamped tile without reading
the count after every tile. It is the only flag for a hot pixel of up to 18·m, which CONTRAST cannot show, provided
that PIXEL_CEILING is set as above. Release 1.4 makes this change as a metal-only ECO on release 1.3's routed top,
from its spare cells (see Spare cells).

Flagged cases
-------------

Pass 3's shift cannot go below 0, so its column-sum bound holds only while S_2 ≤ 32,640. Above that the column
inverse transform can exceed the lane's range. The lane saturates, LANE_SAT is set and the tile is processed to the
end. In the model's runs this happened with an all-pass table and a row at 0xFFFA (S_2 of 32,768 and 39,488) and with
the default 5 mm table on a full-scale tile with one dark row (S_2 = 33,984). In each case one column frame (the DC
column) clipped, and the output stayed within 3.5 LSB rms of the float result. No RTL change covers this, and
software should read LANE_SAT as a warning about that tile.

Control and stalls
------------------

One engine-wide enable, ``advance``, moves the read pipeline, the lanes, the filter and the write pipeline together. It
is computed one cycle ahead, registered in the top once for each partition, and registered again at the partition's
port before it reaches a clock gate. A macro read is issued with the next cycle's enable, the input of that enable
register, so a stall never catches read data in flight, and a capture register loads only in the cycle after a read
(DR-5). Each store macro is clocked through a gate of its own, which passes the clock only in the cycles in which
the bank is read or written. A free-running macro clock pin draws about 3 mW, and a bank is accessed in about 2.5%
of the cycles of a tile.

The enable drops for two reasons only. In pass 1 it drops while the next of the tile's 4,096 input beats has not
arrived, until beat 4,095 is taken, and for one more cycle after pass 1 takes beat 4,095, because the enable is
computed a cycle ahead and looks for a beat that the tile does not have. In pass 4 and its drain it drops while the
output skid buffer has fewer free entries than the enable's latency (DR-7). The output register and the read side of
the skid buffer move only on ``m_axis_tvalid`` and ``m_axis_tready``, and the enable moves only the writes into the
buffer (DR-6).

Framing
-------

The engine counts 4,096 input beats a tile and resynchronizes on ``s_axis_tlast``. A ``tlast`` on beat n below 4,095
ends the tile, and the missing beats are taken as zero pixels. Beats after beat 4,095 that carry no ``tlast`` are
dropped up to and including the next ``tlast``. Either case sets the sticky bit FRAME_ERR and adds one to FRAME_ERRORS,
and the output still carries 2,304 beats for the tile (DR-11).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - ``clk``
     - ``clk``, south edge midpoint
     - 909 ps (1.1 GHz)
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV on cells and nets, 27 ps
setup and 8 ps hold uncertainty, and 10% derate on the typical-only SRAM views.

Both resets are asserted asynchronously by the system. Every flop in the design has a synchronous reset or none, since
the kit's scan flops have no reset pins, so both edges of each reset are brought through two plain flops in each
destination domain and the result is distributed as an ordinary timed signal. In ``test_mode`` the raw reset passes the
synchronizer, so scan capture controls it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The sequencer, the lanes, the filter and the stream stages return to idle. ``s_axis_tready`` and
       ``m_axis_tvalid`` are low from the second ``clk`` edge after ``rst_n`` falls until after it rises. The store, the
       coefficient table and the register file keep their contents. Whether the beats taken just before the reset
       acts are counted in CLAMPED_PIXELS and FRAME_ERRORS, with CLAMPED and FRAME_ERR, is free. An APB access
       acknowledged by the core before the reset completes normally, and one that reaches the core during the reset
       completes with PSLVERR and no effect.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Any APB access in flight ends, ``pready`` is low, the register file returns to its reset values (so CTRL.RUN is
       0 and no new tile is accepted), and a running tile completes.

The minimum lengths cover the two synchronizer stages, the register that carries each reset to its partition, and one
full round of the four-phase handshake. The core half of the APB handshake is reset by ``presetn`` brought into
``clk``, not by ``rst_n``, so the outcome of an access is decided in one domain (DR-8, DR-9).

Scan is full, with mux-D flops, one chain per partition and three chains in the top (two in the ``clk`` domain, one in
the ``pclk`` domain). Clock gates take ``scan_en`` on their test pin. Every level declares ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` in its RTL, and the chains are stitched in the layout flow. The top's two ``clk`` chains
are ordered by clock branch once the tree is built, and a lock-up latch stands wherever a chain passes to a flop
whose clock comes more than 5 ps after the launching flop's at FF, the shift mode's hold margin.

The scan flush (``make scan-flush-LEVEL``) shifts every chain through the routed netlists that are handed off, each
level's ``final.v`` with the partitions' own inside the top's, in the four-state simulator and in Verilator. The reset
X check (``make xcheck-LEVEL``) runs on each level's RTL, and for the top also on the same routed netlists with the
kit's cell models.

Clock budget
------------

The 595 ps insertion cap covers the top's tree and a partition's tree in series, and the top's own flops and the 16
store clock pins must land in the same window. A trunk runs from the clock pin to one tap above each partition and one
tap for each bank pair. Each partition tap drives the partition's clock port and the top registers that talk to that
partition, so those paths share the trunk down to the tap. Signals broadcast from the top to several partitions
(``advance``, resets, modes, ``tile_exp``) are registered once per destination on that destination's tap (DR-13).

.. list-table::
   :header-rows: 1

   * - Segment
     - Min (ps)
     - Max (ps)
   * - Engine pin to each partition clock port and each top tap
     - 250
     - 280
   * - Partition clock port to every sink inside A or B
     - 200
     - 250
   * - Partition port registers (inside A or B)
     - 215
     - 235
   * - Engine pin to every top flop
     - 450
     - 530
   * - Engine pin to the store clock pins
     - 450
     - 475
   * - Engine pin to the pair-channel registers that drive a bank
     - 495
     - 530
   * - Flat, every sink
     - 450
     - 530

This leaves 65 ps below the cap and 20 ps of the 100 ps skew limit. The store macros need 50 ps of hold on every input
at every corner, while a flop's clock to output is 44 ps at FF, so each pair's macro clock pins come 35 to 50 ps ahead
of the registers that drive them (DR-12). A same-tap port path sees OCV on up to 515 ps of unshared tree, about 26 ps,
plus the 20 ps port-register window and the 8 ps hold uncertainty; the partition constraints carry this as minimum port
delays with 5 ps more for flat against block timing (DR-14). Lane-to-filter nets join two taps and see 45 to 50 ps of
OCV; the top closes hold on them with buffers in the band, timed against the partitions' views, and flat timing
confirms it (DR-13).

The cap, the skew limit and every window of the budget count the rising edge at every flop and at every macro clock pin,
which are the pins that the requirement's insertion delay names. The scan chains' lock-up latches (``scan_lockup_*``,
DLLx1) are not counted, and the insertion check reports them as a group of their own, each against the flop that
launches into it. A lock-up latch hangs on the leaf net of that flop, so its rising edge arrives with the flop's and
adds nothing to the spread. It opens on the falling edge, though, and at SS nearly every buffer of the tree passes a
fall more slowly than a rise, the BUFx4 pads most of all (up to 7.1 ps a stage). Over the 15 to 17 stages of the top's
tree the falling edge therefore lands 34.5 to 57.7 ps after the rising edge at SS and 10.2 to 14.2 ps after it at FF
(top-44, ``runs/lockup_latches.rst``). Counting the latches at their opening edge would measure that difference between
the edges and not the balance of the tree. The latch serves only the shift hop, in which it holds the bit for half a
period on purpose. Sign-off's ``clock_skew_ns`` takes every register at its active edge and so includes the latches. It
reads 97.8 ps on top-44 in release 1.3's sign-off run, where the same sinks without the latches span 50.9 ps.

The chip's fabric is balanced to 595 ps while the engine's flops sit at 450 to 530 ps, a mean of about 490 ps. The
stream ports are therefore timed against the engine's mean arrival with 105 ps more input delay and 105 ps less
minimum output delay than the specification's budgets, so output hold against the fabric is closed inside the engine.

Every pin of every clock tree must see a slew of at most 60 ps, at each corner and in both modes, and each level's
constraints set this as a clock-path maximum transition. The figure comes from the trees at SS, where edges are
slowest. Every level builds its tree of LVT buffers on M5, BUFx12f in the partitions and the top's branches. A
BUFx12f at SS turns a 40 ps input edge into 54 ps on 46 fF and reaches 60 ps at about 50 fF, so the figure lets one
stage drive about 50 fF of pins and wire. That is a leaf with a few dozen register clock pins of about 0.5 fF
(3,801 sinks on 112 leaf buffers in lane-12) and their wire, or a few buffers of the next level on a longer wire.
The partitions' routed trees read at most 49.1 ps (lane-12) and 49.8 ps (filter-11) at SS, both at a leaf buffer's
input, which leaves about 10 ps for later layouts. At TT the same trees read 12 to 24% less, so the registers'
clock pins stay well below sign-off's 60 ps at typical. One figure serves all three levels, since they use the same
buffers and the engine is timed flat with the partitions' trees inside it. A store macro's clock pin is 25 fF, so a
pair's two macros on one BUFx8 exceed the figure (115 ps at SS in release 1.2.1), and each macro needs a stronger
driver or one of its own.

Floorplan
---------

The outline is 2:1 and is fixed at RTL freeze from the measured areas. The first estimate was 380 × 190 µm, from a
planning figure of 0.11 µm² a cell and the utilization targets of 55% for A and 52% for B (standard cells, taps and
macros over the core area, after routing and without fill). The measured cells are larger. Routed at those targets, a
lane is 61.848 × 112.320 µm and the filter 97.944 × 112.320 µm, and the row of four lanes, the filter, four 10 µm
channels and 15 µm of top logic at each end needs an outline of 461.208 × 230.604 µm (106,357 µm²), which the routed
top uses.

.. code-block:: text

    north  | S S | S S | S S | S S | S S | S S | S S | S S |   16 banks as 8 mirrored pairs, pins inward
           |------ band: read collection, write distribution, lane muxes, sequencer ------|
           | A0 (R0) | A1 (R0) |      B       | A2 (MY) | A3 (MY) |  top logic at both ends
    south  |--- strip: stream port registers, APB block, reset synchronizers ---|

Each bank pair is mirrored about its channel (MY on the west, R0 on the east), so both macros face the channel that
holds their wrapper logic, and read data leaves at the macros' south ends next to the band. Lanes A2 and A3 are
mirrored so all four lanes look alike to the filter. Partitions have their pins on the north edge, facing the band,
with the clock pin at the edge midpoint. Channels between partitions are 10 µm against a limit of 12 µm. Partitions
route on M1 to M6, and the top routes to M7 with its power mesh on M8 and M9.

The top carries spare cells for metal-only changes, in groups of the fixed mix below. Every input of a group is tied
low through the group's own tie cell, and every output is left open. The groups are spread by region over the top's
standard-cell area: the south strip, the band, the two ends and the pair channels. Each region is cut into the
fewest equal parts whose every point lies within 40 µm (Manhattan) of the part's centre, and a group stands in the
row with the fewest cells within 5 µm north or south of that centre, since the pair channels are the top's most
crowded area. A pair channel's group stands above the cell regions that hold the pair's registers. Where they leave
less than 40 µm free, as in the end pairs, whose write registers have a region of their own, the channel takes two
groups, and each joins the cell region it stands in. Every register of the top must have a complete group within
60 µm, measured the same way, which leaves room for the legalizer's moves and the group's own width of about 9 µm.
The floorplan with the end pairs' write regions gets 31 groups (7 in the strip, 8 in the band, 3 in each end, 2 in
each end pair's channel and 1 in each other channel), 72.3 µm². On top-44 that is 1.83% of the top's standard-cell
area of 3,961.1 µm² (spares included, macros, partitions, taps and fill left out), the figure that sign-off reports as
``cell_area_um2`` and the spare-cell check divides by. The regions and
the count follow from the floorplan, so a change of the floorplan moves the groups with it.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - In a group
     - Area (µm²)
   * - 2-input NAND
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - 2-input NOR
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - Inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.087
   * - AND-OR-invert, 2 and 2 inputs
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - OR-AND-invert, 2 and 2 inputs
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - 2:1 multiplexer (AND-OR, with the select inverted by one of the group's inverters)
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - 0.262
   * - Buffer
     - ``BUFx4_ASAP7_75t_R``
     - 2
     - 0.204
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 3
     - 1.094
   * - Tie-low, driving every input of the group
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.044
   * - Group
     -
     - 16
     - 2.333

The kit has no 2:1 multiplexer cell, and synthesis builds the top's own multiplexers from AND-OR cells in the same
way. Every spare is a regular-threshold cell, as most of the top's cells are. A metal-only change takes a cell from
the nearest group that has the kind it needs. It cuts the input pins that it uses from the group's tie net and wires
them and the output to the logic, on metal and vias alone, and the cell's other inputs stay tied. A spare flop taken
into use also needs a clock pin on a nearby leaf of the tree, and its scan pins stay tied low unless the change also
puts it on a chain, so the change must state which. Spare flops are on no scan chain, so the scan checks must leave
them out by their names.

Power
-----

Static IR drop is shared as 2.5% for the top and 0.5% inside a partition, so the sum stays within the 3% per rail. The
top's mesh is fed at the chip's bumps, taken as 16 µm pads on a 40 µm pitch for each rail. Macro power for IR is 5 mW
for a 256x128, 3 mW for a 256x64 and 2 mW for a 64x64 (estimates).

Verification
------------

The self-checking top-level testbench drives tiles from files that the model writes, checks every output beat against
the model, and reports throughput. `Design review <design_review.rst>`__ names the run that covers each finding. Each
partition also has a short bench of its own against the model, and the lane bench stalls in every cycle of a 128-point
frame.
