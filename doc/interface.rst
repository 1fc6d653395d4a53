Interfaces
==========

This page gives every port and register of the three levels, the timing of each interface, and what happens where two
requests meet on one address or resource. The numbers here are the ones the testbench checks.

Engine ports (``uakari_pre``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 16 ``clk`` cycles
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - four input pixels, unsigned Q1.15; bits 16i+15:16i belong to row 4q + i
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - engine takes the beat; low outside pass 1, and from the second ``clk`` edge after ``rst_n`` falls until
       after it rises
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a tile (beat 4,095)
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - four phase values, signed Q4.11; bits 16i+15:16i belong to row 4q + i
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - output beat valid; low from the second ``clk`` edge after ``rst_n`` falls until after it rises (before that
       edge it may still show the state from before the reset, so the sink, in reset too, takes no beat)
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - downstream takes the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of a tile (beat 2,303)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, at least 4 ``pclk`` cycles
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - pclk
     - access complete, from a flop that is low in reset
   * - ``pslverr``
     - out
     - 1
     - pclk
     - error response, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, a level
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan shift enable, test mode (both 0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - clk, pclk
     - scan chains: 0 and 1 top ``clk`` domain, 2 top ``pclk`` domain, 3 to 6 lanes 0 to 3, 7 filter

Streams
-------

Both streams are AXI4-Stream: a beat moves in a cycle in which ``tvalid`` and ``tready`` are both high. A tile comes in
as 4,096 beats in row quads: beat 128q + x carries the pixels of rows 4q to 4q + 3 at column x. The output uses the
same order for the cropped 96 × 96 centre: beat 96q′ + x′ (q′ from 0 to 23, x′ from 0 to 95) carries rows 16 + 4q′ to
19 + 4q′ at column 16 + x′, 2,304 beats a tile, with ``m_axis_tlast`` on the last.

The engine takes the first beat of a tile only while CTRL.RUN is 1 and the engine is idle, and the rest of the tile in
pass 1, so clearing RUN lets the tile in progress finish and stops the next. Once a tile's last beat (beat 4,095 with
``tlast``, or an early ``tlast``) is taken, ``s_axis_tready`` stays low until the engine is idle again, after pass 4's
drain. The one exception is a missing ``tlast``: after beat 4,095 without it, ``s_axis_tready`` stays high in any pass
while the engine drops beats up to and including the next ``tlast``. The output side holds ``m_axis_tdata`` and ``m_axis_tlast`` steady while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low, and never drops ``m_axis_tvalid`` before the beat is taken.

Framing errors:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tlast`` on beat n below 4,095
     - The tile ends, beats n + 1 to 4,095 are taken as zeros, FRAME_ERR is set and FRAME_ERRORS counts one.
   * - no ``tlast`` on beat 4,095
     - The tile is processed. Later beats are dropped up to and including the next ``tlast``, FRAME_ERR is set and
       FRAME_ERRORS counts one.
   * - ``tlast`` on beat 4,095
     - Normal.

In each case the output carries exactly 2,304 beats for the tile. FRAME_ERR and FRAME_ERRORS take the error at the
second ``clk`` edge after the beat that shows it is taken: the early ``tlast``, or beat 4,095 without ``tlast``.

Registers
---------

Registers are 32 bits at word-aligned byte addresses. An access to any other address, an unaligned one included,
completes with PSLVERR and has no effect. A write to ID, TILE_COUNT or TILE_EXP completes without PSLVERR and has no
effect. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5541_5052
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] RUN, accept new tiles; [1] IRQ_DONE_EN; [2] IRQ_ERR_EN; [3] IRQ_DARK_EN; [4] IRQ_CONTRAST_EN (1.2);
       [5] IRQ_CLAMPED_EN (1.4)
   * - 0x008
     - STATUS
     - RO, W1C on [7:0]
     - 0
     - [0] DONE, a tile completed; [1] LANE_SAT, a lane stage overflowed; [2] LOG_ERR; [3] FRAME_ERR; [4] SHIFT_SAT;
       [5] DARK, a tile had s_2 of 6 or more; [6] CONTRAST, a tile had a smallest pixel m of 0 or a largest pixel
       above 18·m (1.2); [7] CLAMPED, a pixel was replaced by PIXEL_CEILING (1.4); [8] BUSY (read only, the engine
       is not idle)
   * - 0x00C
     - FRAME_ERRORS
     - RO, any write clears
     - 0
     - [15:0] framing errors, saturating
   * - 0x010
     - TILE_COUNT
     - RO
     - 0
     - [31:0] tiles completed since the APB reset
   * - 0x014
     - TABLE_ADDR
     - RW
     - 0
     - [10:0] coefficient word address; plus one after each committed TABLE_HI write
   * - 0x018
     - TABLE_LO
     - RW
     - 0
     - low half of the next table word
   * - 0x01C
     - TABLE_HI
     - WO, reads 0
     -
     - a write commits {pwdata, TABLE_LO} to word TABLE_ADDR
   * - 0x020
     - TILE_EXP
     - RO
     - 0
     - [7:0] output exponent E_4 of the last tile
   * - 0x024
     - PIXEL_CEILING
     - RW, written only while idle
     - 0xFFFF
     - [15:0] input pixels above this value are replaced by it
   * - 0x028
     - CLAMPED_PIXELS
     - RO, any write clears
     - 0
     - [15:0] pixels replaced by the ceiling since the last clear or APB reset, saturating at 0xFFFF

The fields marked 1.2 exist from release 1.2. Release 1.1 reads 0 there and ignores writes to them, and its STATUS
is W1C on [5:0] only. The release 1.1 testbench does not check them. In the same way the fields marked 1.4 exist from
release 1.4. Releases 1.2 and 1.3 read 0 there and ignore writes to them, and their STATUS is W1C on [6:0].

``irq`` is (DONE and IRQ_DONE_EN) or (any of LANE_SAT, LOG_ERR, FRAME_ERR, SHIFT_SAT and IRQ_ERR_EN) or (DARK and
IRQ_DARK_EN) or (CONTRAST and IRQ_CONTRAST_EN) or (CLAMPED and IRQ_CLAMPED_EN), computed in the ``clk`` domain and
brought to ``pclk`` by a synchronizer. The ``clk`` domain term is registered once, so ``irq`` follows a change of a
status bit or an enable by one ``clk`` cycle and the synchronizer's ``pclk`` cycles.

DARK is set in the cycle in which the sequencer fixes s_2 for a tile with s_2 ≥ 6 (pass 2 loads its shift), and the tile
is processed as usual. CONTRAST is set in exactly the same cycle for every tile whose smallest pixel m is 0 or whose
largest pixel P is above 18·m, dark or not, once for each tile. P and m cover the tile's 16,384 pixels after
PIXEL_CEILING, the zero pixels after an early ``tlast`` included, so a tile that ends early sets CONTRAST. A tile can
set DARK and CONTRAST in the same cycle. Neither bit bounds the error of a tile, set or clear (Accuracy section of the
specification). The APB reset clears CONTRAST and IRQ_CONTRAST_EN like every register. The core reset leaves STATUS as
it is, a tile cut by it before pass 2 loads its shift never sets CONTRAST, and the next tile is judged on its own pixels
only.

CLAMPED_PIXELS counts up to four pixels a cycle, one for each pixel of an input beat above PIXEL_CEILING. With
PIXEL_CEILING at 0xFFFF nothing is clamped or counted.

From release 1.4, CLAMPED (STATUS[7]) is set at the ``clk`` edge at which CLAMPED_PIXELS takes the count of a beat
with one or more clamped pixels. While the count is saturated at 0xFFFF, CLAMPED is set in the same way, at the edge
at which the count would have taken the pixels. It stays set until a STATUS write with bit 7 at 1 clears it, or the APB
reset. Like every STATUS bit it is cleared at the edge that ends the cycle in which the write is handled, and a read
handled in a cycle returns the bit as it stood in that cycle. For example, a beat whose count CLAMPED_PIXELS takes at
edge k reads as CLAMPED = 1 from the cycle after edge k, in the same access that shows the count. A write to
CLAMPED_PIXELS sets the count to the pixels counted in its own cycle (0 when there are none) and leaves CLAMPED as
it is. The core reset leaves CLAMPED and
IRQ_CLAMPED_EN as they are, and the APB reset clears both, like the rest of STATUS and CTRL. ``irq`` follows STATUS
and CTRL through a core reset too. The input stage takes PIXEL_CEILING with a tile's first beat and keeps it for the
whole tile, so an APB reset in mid-tile, which sets PIXEL_CEILING back to 0xFFFF, changes the ceiling from the next
tile on.

The engine is idle while the sequencer waits for the first beat of a tile. BUSY is the inverse. DONE, TILE_COUNT and
TILE_EXP take a tile at the second ``clk`` edge after the sink takes its last output beat. BUSY falls at the end of
pass 4's drain, which can come first while the sink holds the last beats.

APB timing
----------

An access starts in the first ``pclk`` cycle in which ``psel`` is high, whether or not ``penable`` is already high, and
the block latches ``paddr``, ``pwdata`` and ``pwrite`` then. The request crosses to ``clk`` through a four-phase
handshake with two-flop synchronizers, the register file acts in the ``clk`` domain, and the acknowledge comes back the
same way. ``pready`` rises for one cycle with ``prdata`` and ``pslverr``, typically 5 to 7 ``pclk`` cycles after
``psel``. The master must hold ``psel`` and ``penable`` until ``pready``. The block takes a new access only once the
handshake of the last has returned to idle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - TABLE_HI written while the engine is busy
     - PSLVERR, the table, TABLE_ADDR and TABLE_LO are unchanged.
   * - TABLE_HI written with TABLE_ADDR above 1,104
     - PSLVERR, no effect.
   * - TABLE_HI without a new TABLE_LO
     - The word takes the last TABLE_LO written (the testbench checks this).
   * - TABLE_HI handled in the cycle the first beat of a tile is taken
     - The engine is still idle in that cycle, so the write is accepted. The table is first read in pass 2.
   * - A W1C write to STATUS in the cycle an event sets the same bit
     - The bit stays set: setting wins.
   * - A W1C write to STATUS[5] in the cycle the sequencer sets DARK
     - DARK stays set, as for the other bits.
   * - A W1C write to STATUS[6] in the cycle the sequencer sets CONTRAST (1.2)
     - CONTRAST stays set, as for the other bits.
   * - A CTRL write that sets or clears IRQ_CONTRAST_EN in the cycle the sequencer sets CONTRAST (1.2)
     - Both take effect, and ``irq`` follows CONTRAST and IRQ_CONTRAST_EN from then on, as for the other sources.
   * - A write to FRAME_ERRORS in the cycle a framing error is counted
     - The count becomes 1.
   * - A write to CLAMPED_PIXELS in a cycle in which n pixels are counted
     - The count becomes n. From release 1.4, CLAMPED is set if n is 1 or more and otherwise keeps its value.
   * - A W1C write to STATUS[7] in the cycle in which CLAMPED_PIXELS takes one or more pixels (1.4)
     - CLAMPED stays set, as for the other bits. This holds with the count saturated too.
   * - A W1C write to STATUS[7] and a write to CLAMPED_PIXELS
     - They are two accesses, and the block handles one access at a time, so they never fall in one cycle. Each has
       the outcome above in its own cycle.
   * - A CTRL write that sets or clears IRQ_CLAMPED_EN in the cycle in which CLAMPED is set (1.4)
     - Both take effect, and ``irq`` follows CLAMPED and IRQ_CLAMPED_EN from then on, as for the other sources.
   * - PIXEL_CEILING written while the engine is busy
     - PSLVERR, PIXEL_CEILING is unchanged. The busy signal is the one that refuses TABLE_HI.
   * - PIXEL_CEILING handled in the cycle the first beat of a tile is taken
     - The engine is still idle in that cycle, so the write is accepted. The tile may be clamped with the old value,
       the new one or each in turn, so software writes PIXEL_CEILING with CTRL.RUN low.
   * - A CTRL write that changes RUN, and a first beat
     - RUN acts on ``s_axis_tready`` from the second cycle after the cycle in which the write is handled, so a first
       beat in the cycle after it is taken or refused under the old value.
   * - An APB access that reaches the core while ``rst_n`` is asserted
     - PSLVERR, no effect.
   * - An APB access whose core half was acknowledged before ``rst_n`` falls
     - Completes normally with its data.
   * - ``presetn`` during an access
     - The access ends with no completion; the master sees the bus reset.
   * - ``rst_n`` after a table write was acknowledged
     - The write reaches the coefficient macro; the table keeps it.
   * - A table write on the filter's port in the cycle a coefficient read of the same macro is issued
     - The write wins, and the samples of that read take a coefficient of 1.0; reads of the other macros are
       unaffected. The engine accepts table writes only while idle, so this is seen only at the filter's own ports.
   * - A store bank with a read and a write in one cycle
     - Cannot happen by construction (loop delay 170); the store wrapper asserts it in simulation.

Partition A ports (``fft_lane``)
--------------------------------

All signals are in the ``clk`` domain. Every input is registered at the port, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and synchronized active-low reset, which clears the lane whether or not ``advance`` is high
   * - ``advance``
     - in
     - 1
     - the next cycle's enable
   * - ``inverse``
     - in
     - 1
     - 0 forward (DIF), 1 inverse (DIT); changes only while the lane is empty
   * - ``round_even``
     - in
     - 1
     - 1 rounds the forward halving half to even and 0 half up, with no effect in inverse mode. Registered and held
       like ``inverse``. The top drives 1 in pass 1 only.
   * - ``in_valid``, ``in_first``
     - in
     - 1 each
     - sample valid, first sample of a 128-point frame
   * - ``in_re``, ``in_im``
     - in
     - 16 each
     - sample, store mantissas
   * - ``out_valid``, ``out_first``
     - out
     - 1 each
     - the inputs' flags delayed by 156 enabled cycles
   * - ``out_re``, ``out_im``
     - out
     - 16 each
     - transform output
   * - ``saturated``
     - out
     - 1
     - a stage saturated (the input conversion clamps and never sets it)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 1, 1
     - scan

Frames may be separated by any number of enabled cycles with ``in_valid`` low, and a frame may start in the enabled
cycle after ``inverse`` or ``round_even`` changes, once the last sample of the old mode has left the output pins.

Partition B ports (``paganin_filter``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and synchronized active-low reset
   * - ``advance``
     - in
     - 1
     - the next cycle's enable
   * - ``mode``
     - in
     - 2
     - 00 and 11 pass through, 01 filter, 10 −ln
   * - ``lane_valid``, ``lane_first``
     - in
     - 4 each
     - per lane
   * - ``lane_re``, ``lane_im``
     - in
     - 64 each
     - lane i in bits 16i+15:16i
   * - ``tile_exp``
     - in
     - 8
     - E_4 for the −ln, two's complement
   * - ``coef_write``, ``coef_addr``, ``coef_wdata``
     - in
     - 1, 11, 64
     - table write, taken with no reset and no enable
   * - ``out_valid``
     - out
     - 4
     - ``lane_valid`` delayed by 6 enabled cycles
   * - ``out_re``, ``out_im``
     - out
     - 64 each
     - per lane results
   * - ``log_error``
     - out
     - 1
     - a −ln result saturated or had a real part of 0 or less
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 1, 1
     - scan

Internal latencies
------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Enabled cycles
   * - Bank address to the lane's input register
     - 5
   * - Lane input pins to output pins
     - 156
   * - Filter input pins to output pins
     - 6
   * - Lane output pins to bank write (through the filter)
     - 9
   * - Loop delay D, bank read to bank write of the same word position
     - 170
