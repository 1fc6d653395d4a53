Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second time
later from the plan and the requirements alone. Each finding below has its failing case, the fix in the specification,
and the test or run that covers it. Runs of the top-level testbench are named ``tb:NAME`` (``+test=NAME``), the lane
and filter benches ``lane:NAME`` and ``filter:NAME``, and model checks ``model:NAME``. The status column says whether
that test has been run on the design and what it showed: "passes" is the testbench result of the runs listed in the
README's results table, and "open" means the covering run does not exist yet or has not passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 18 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - Inverse passes that halve at all 7 stages leave a flat tile at 0.7 written at most 180 of 32,767 in pass 3, so
       the output is 9 LSB off everywhere, and a dark disk is 391 LSB rms off.
     - Inverse passes halve in h stages, pass 3 normalizes on the largest column sum of magnitudes and pass 4 on the
       largest input pixel, every stage saturates with a sticky bit.
     - ``model:accuracy`` against floating point; ``tb:numbers`` on the same tiles
     - passes
   * - DR-2
     - serious
     - The exponent gains 7 on every pass, so a flat tile of 0.5 comes out as −9.01 in place of 0.693.
     - A forward pass adds 7, an inverse pass h − 7.
     - ``model:flat``; ``tb:numbers`` with flat tiles of 0.5 and 0.25
     - passes
   * - DR-3
     - serious
     - An unsigned pixel of 0x8000 enters a signed lane as −1.0.
     - The input stage shifts right by one with rounding and starts the exponent at 1.
     - ``tb:numbers`` with open-beam and 0xFFFF tiles
     - passes
   * - DR-4
     - minor
     - The table is 8,840 bytes and ``paddr[11:0]`` spans 4,096.
     - Indirect access through TABLE_ADDR, TABLE_LO and TABLE_HI.
     - ``tb:apb`` loads the whole table and writes an unpaired low half
     - passes
   * - DR-5
     - serious
     - A macro output registered whatever the enable does loses a word at a stall.
     - Reads are issued with the next cycle's enable and captured only after a read.
     - ``lane:stall_sweep``; ``tb:stalls`` stalls at each read phase of pass 4
     - passes
   * - DR-6
     - serious
     - An output stage moved by ``advance`` drops and repeats beats when ``tready`` is low.
     - The output register and the skid buffer's read side move only on the AXI handshake.
     - ``tb:stalls`` with ``tready`` low in one cycle at every position and toggling every cycle
     - passes
   * - DR-7
     - minor
     - An enable that drops whenever no beat arrives in pass 1 holds pass 1's drain, and the tile never completes.
     - The enable depends on what the stages hold.
     - ``tb:stalls``: the last tile with the input idle afterwards completes, ``tready`` drops in pass 4's drain
     - passes
   * - DR-8
     - serious
     - An APB access in the first cycle after ``presetn`` rises is missed and the bus hangs.
     - Start on ``psel`` in either phase, latch then, ``pready`` from a flop that is low in reset.
     - ``tb:apb_reset`` with accesses in each of the first four ``pclk`` cycles after ``presetn`` rises
     - passes
   * - DR-9
     - serious
     - A core reset between acknowledge and completion clears the read data, and the access completes OKAY with 0.
     - The core half of the handshake is reset by ``presetn`` brought into ``clk``; accesses during the core reset get
       PSLVERR.
     - ``tb:core_reset`` asserts ``rst_n`` in each ``clk`` cycle of a read
     - passes
   * - DR-10
     - minor
     - −ln of a real part below e^−16 wraps to about −15.4.
     - Results of 16 or more saturate to 0x7FFF, below −16 to 0x8000, with a sticky bit.
     - ``model:near_black``; ``tb:numbers`` near-black tile; ``filter:log``
     - passes
   * - DR-11
     - minor
     - One misplaced ``tlast`` shifts every later tile.
     - Resynchronize on ``tlast`` and count framing errors.
     - ``tb:framing``: early and late ``tlast``, each followed by two good tiles
     - passes
   * - DR-12
     - serious
     - Store clock pins and their driving registers in one window miss the macros' 50 ps hold at FF, about 5,900
       buffers.
     - Each pair's macro clock pins 35 to 50 ps ahead of the registers that drive them.
     - Routed top run: hold-buffer area per level, insertion and skew per macro group
     - passes on top-44 (release 1.3): ``make check-store-lead`` puts each pair's store clock pins 37.3 to 43.5 ps
       ahead of the pair's registers on the layout flow's extraction, the flat check puts the store clock pins at
       468.2 to 474.3 ps and the pair-channel registers at 504.4 to 516.6 ps, and hold buffers take 0.73% of the
       top's cell area (8.5% on top-28, before the macros had clock gates of their own)
   * - DR-13
     - serious
     - Lane-to-filter nets join two taps and miss hold by about 10 ps in flat timing while both blocks pass alone.
     - Broadcasts registered per destination; the top closes hold on lane-to-filter nets in the band.
     - Flat timing on extracted parasitics at FF with every lane placement
     - passes in flat timing on top-28 with lane-10 and filter-10 in all four lane placements: lane-to-filter hold
       +179.0 ps at FF and +358.9 ps at SS on the layout flow's extraction, +178.1 and +355.9 ps on sign-off's, no
       hold buffer needed (``make check-flat-timing``, ``make checks-signoff-parasitics``)
   * - DR-14
     - minor
     - The plan's 470 ps of unshared tree on a same-tap port path is below its own windows, which allow 515 ps.
     - The budget uses 515 ps (26 ps OCV) and keeps 5 ps for flat against block timing.
     - Partition constraints (minimum port delays); flat timing
     - passes on top-44 (release 1.3) with lane-13 and filter-12: same-tap hold in flat timing at least +70.1 ps at
       FF in the functional mode and +87.8 ps in shift mode, and the flat insertion check puts every partition's
       port registers 221.8 to 231.0 ps after its clock port (window 215 to 235 ps, ``make check-clock-insertion``).
       Each filter output group is loaded in the filter's constraints with the least load of the top's extraction,
       and on top-44 the part of each filter port group's hold slack inside the filter, alone against flat at FF,
       is -2.6 to +2.5 ps (``make clock-budget``). The lane's outputs, still loaded with 4 fF, read -10.9 ps there
       (``runs/clock_budget.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 18 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R2-1
     - serious
     - The fabric is balanced to 595 ps but the engine's flops sit at 450 to 530 ps. An output flop at 450 ps launches
       new data 65 ps before a fabric flop captures the old beat, and the engine still signs off with a minimum output
       delay of 0 against its own mean arrival. Input setup loses 65 to 145 ps unseen.
     - Stream budgets 105 ps stricter (595 − 490): input delay 470 ps maximum, output delay −105 ps minimum, so output
       hold is closed inside the engine.
     - The top's constraints; output hold at FF in the top's timing runs
     - passes in the top's whole sign-off runs on top-27 and top-28 (output hold at FF met, SIGNOFF PASS)
   * - R2-2
     - serious
     - An asynchronously asserted reset on synchronous-reset flops reaches some of them a cycle before others, so a
       register write can be dropped while the handshake records OKAY.
     - Both edges of each reset pass two plain flops in each destination domain and are then timed.
     - Sign-off crossings check (reset scheme: the raw reset reaches only synchronizers); the minimum reset lengths
       include the synchronizer
     - passes: with each synchronizer's test-mode select kept as the kit's AO22 cell, sign-off's crossings check
       passes on top-21 and every top run since (top-24 to top-28); the raw resets reach only synchronizers
   * - R2-3
     - serious
     - A table write acknowledged just before a core reset is cleared in the filter's port register, and every later
       tile uses a wrong coefficient with no error.
     - The table write path, the filter's port registers included, has no core reset and no stall gate.
     - ``tb:core_reset``: a table write followed by ``rst_n`` in the next cycles, then a tile checked against the model
     - passes

Review of the number changes
----------------------------

The numbers that the first full pass changed (no inverse stage halves, a pass 4 shift that may be negative, an FFT
width of 14 and half-up rounding in the halving butterflies) were reviewed against the bit-exact model at width 14
with the 5 mm table. Errors are in output LSB (1/2048 of −ln). The figures after the fixes come from
``python3 -m model.accuracy ladder``, ``distance``, ``hot`` and ``pass3`` (see the accuracy page).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 18 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R3-1
     - serious
     - Dark tiles read too bright with no flag: the textured tile at 1/16, 1/32 and 1/64 of its brightness is 19.5,
       34.6 and 62.9 rms off, and the 16 to 48 LSB tile 622. Round-half-up in pass 1's halving adds the bias and
       pass 2's shift magnifies it.
     - Pass 1's halving rounds half to even (lane port ``round_even``, high in pass 1 only), which gives textured/16
       6.49, textured/32 12.33, the dark tile 15.89 and the disk 11.35 rms (even rounding in every forward stage gave
       the disk 14.08). STATUS[5] DARK (with CTRL[3] IRQ_DARK_EN) flags a tile whose s_2 is 6 or more. The
       specification guarantees no error bound for any tile, because none has been shown for every tile that DARK,
       CONTRAST and the ceiling leave unflagged. It gives measured examples instead: textured tiles divided down to
       the DARK limit (M_1 = 256) reach 19.50 LSB rms at 5 mm and 26.30 at 2 mm, and tiles with broad dark areas far
       more, for example 246.04 and 448.53 for a two-level tile of 74 and 1,274 LSB with every flag clear.
     - ``model:ladder``; ``model:dark_limit``; ``tb:numbers`` on ``textured_div16``, ``textured_div32``,
       ``textured_div64``, ``dark_16_48`` and ``flat_3lsb`` against the model; ``tb:apb`` for DARK set, clear, W1C
       and its irq; ``lane:forward`` with ``round_even`` high against ``lane_fwd_even``
     - rounding and DARK pass (each new check failed on the frozen RTL first, ``runs/bench_r3.rst``); open for
       the guaranteed accuracy and its input range, which the fix asks for and the specification does not give
       (``runs/accuracy_bound.rst``)
   * - R3-2
     - serious
     - One pixel of 0xFFFB or more sets LANE_SAT at width 14 although the output equals that of 0xFFFA: the input
       conversion rounds a mantissa of 32,766 or more to 2^13 and clips it.
     - The lane's input conversion clamps its input to 2^15 − 2^(16−W) (32,764 at width 14), which rounds to the
       same 8,191, so LANE_SAT reports only a stage overflow.
     - ``tb:numbers`` on ``hot_fffb``, ``hot_ffff`` and ``full_scale`` (LANE_SAT clear, outputs as the model) and
       ``stage_overflow`` (LANE_SAT set); ``lane:forward`` on ``lane_clamp`` and on twin frames at 32,765 to 32,767
       and 32,764
     - passes
   * - R3-3
     - moderate
     - One bright pixel in the margin costs the tile bits in pass 4, since P is the largest pixel of the tile:
       textured/16 goes from 19.5 to 37.9 rms with one 0xFFFA pixel.
     - Measured again after R3-1: textured/16 with the pixel is 37.48 rms against 6.49 without it. A
       programmable ceiling (PIXEL_CEILING, reset 0xFFFF) clamps every input pixel above it before the statistics
       and counts them (CLAMPED_PIXELS). With the ceiling at 0x07FF the tile is 6.47 rms. The specification states
       the effect and how to set the ceiling.
     - ``model:hot``; ``tb:numbers`` and ``tb:apb`` on ``margin_fffa`` with the ceiling off and at 0x07FF, the
       count, its clear and its saturation, and a ceiling write while busy (PSLVERR)
     - passes
   * - R3-4
     - serious
     - Width 14 was judged on the 5 mm table only: at 1 mm the disk tile is 33.7 rms against 15.2 at width 16.
     - Width 14 stays. The specification guarantees no accuracy, so it states no table range of one. It gives the
       measured errors with the 5 mm and 2 mm tables (zδ/(μ·pixel²) of 84.2 and 33.7 at the reference pixel, δ and μ)
       and says that shorter distances give larger errors. At 1 mm the disk is 33.73 rms.
     - ``model:distance`` over 1, 2, 3, 4, 5, 10, 20 and 50 mm; ``model:dark_limit`` over 2 to 50 mm
     - open: no accuracy is guaranteed, so the table range of one that the fix asks for is not given; the runs
       measure the figures and check none (``runs/accuracy_bound.rst``)
   * - R3-5
     - minor
     - The pass 3 column-sum bound fails for S_2 above 32,640, since s_3 cannot go below 0: an all-pass table with a
       row at 0xFFFA clips pass 3 by a few LSB.
     - Stated in the specification as a flagged case: only the DC column clips, LANE_SAT is set, and the output
       stays within 3.45 LSB rms. It also arises with the 5 mm table (a full-scale tile with one dark row).
     - ``model:pass3``; ``tb:numbers`` on ``pass3_allpass`` (all-pass table loaded over APB) and ``stage_overflow``
     - passes
