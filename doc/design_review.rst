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
     - passes on top-28: ``make check-store-lead`` puts each pair's store clock pins 39.5 to 44.8 ps ahead of the
       pair's registers on the layout flow's extraction and 40.1 to 47.1 ps on sign-off's, the flat check puts the
       store clock pins at 459.1 to 468.5 ps (463.1 to 472.2) and the pair-channel registers at 498.9 to 517.8 ps
       (502.7 to 525.6), and hold buffers take 8.5% of the top's cell area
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
     - passes on top-28: same-tap hold in flat timing at least +69.0 ps at FF in the functional mode and +85.0 ps
       in shift mode (+66.3 and +83.0 ps on sign-off's extraction), and the flat insertion check puts every
       partition's port registers 224.8 to 231.7 ps after its clock port in all four lane placements (224.1 to
       230.7 ps on sign-off's extraction; window 215 to 235 ps, ``make check-clock-insertion``)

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
