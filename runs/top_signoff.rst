Top sign-off
============

This record follows the top from its first whole sign-off run (top-20, ``top_route.rst``) to the runs that close
it. Every figure names its run in ``runs.csv``. Sign-off figures come from ``signoff run signoff/uakari_pre.toml``
(whole, or ``--only`` the checks named), flow figures from ``build/uakari_pre/reports/final.figures``, and the
flat figures from ``make check-flat-timing`` and ``make check-clock-insertion``.

Scan input budget (top-20 to top-21)
------------------------------------

top-20 missed setup by 92.7 ps on the five partition scan inputs in the functional mode, where ``scan_en`` is free.
The partitions' views keep 380 ps of each input path inside, and the top gave the chip half the period outside.
The top's functional SDC now gives the scan inputs on ``clk`` a maximum input delay of 300 ps, and the sign-off
configuration's ``[[timing.port]]`` entries for ``scan_in`` and ``scan_out`` say the same (``input_ns = [0.0,
0.300]``). A trial that gave the partitions 250 ps in place of 380 (lane-11, filter-9) missed hold at FF from
``scan_in`` to the first scan flop (-19.5 ps in the lane, -30.8 ps in the filter), whose clock branch is early;
it was reverted, and both partitions rebuilt with a final DEF identical to lane-10 and filter-8.

Reset synchronizers (top-21)
----------------------------

Synthesis merged each reset synchronizer's test-mode select into the logic after it, so that in the functional mode
the raw ``rst_n`` kept a structural path to 455 endpoints past the synchronizer, and sign-off's ``crossings``
check failed. The select is now the kit's AO22 cell, instantiated in ``rtl/common/reset_sync.sv`` and kept as it
stands; the simulator takes a model of it from ``tb/models``. ``crossings`` passed on top-21 and on every run
since. The crossing entry for the resets in shift mode is no longer needed and was removed.

top-21 passed ``slack`` and ``crossings`` (setup +21.0 ps, hold +3.0 ps). It was built incrementally from earlier
databases; top-22, built from the same committed inputs from global placement on, gave setup +10.0 ps and hold
+2.3 ps in the flow's timing, so the committed scripts do not give one layout from every starting stage.

Gate-level simulation
---------------------

From an all-ones start every test of the top bench failed on the synthesized netlist with an output beat "with no
tile expected". A probe of the netlist showed the beat at the second ``clk`` edge after time 0, 1.665 ns (the bench
printed picoseconds as ns, so the logs read "1665 ns"): ``rst_n`` is low from time 0, the synchronized core reset
reaches the output register only after its second stage, and until then ``m_axis_tvalid`` shows the all-ones state.
The specification allows exactly that (``m_axis_tvalid`` low from the second ``clk`` edge after ``rst_n`` falls).
The bench's sink, which shares ``rst_n``, now takes no beat while ``rst_n`` is low; its existing check that
``m_axis_tvalid`` is low from the third edge in reset still applies. The interface document states the same.

The next whole run (top-24) passed gate-level simulation on the synthesized netlist from all starts, and failed
every test on the final netlist from seed 2 at 1 ns, on the filter's RTL assertion that the four lanes' valid and
first flags agree in a column pass. The partitions run as their RTL in the top's gate-level simulation; at 1 ns
no reset has reached the filter, whose registered reset, enable and mode are random. The assertion now starts
once a reset has been seen, as the store bank's assertion already did.

Top from a clean checkout (top-23, top-24)
------------------------------------------

On a new machine both partitions rebuilt with the same figures as lane-10 and filter-8 and passed their whole
sign-off runs again with the same recorded figures. The top, built from a clean checkout (top-23), missed setup by
22.9 ps in the flow's timing, on the write path into the tile statistics. Six and four threads gave the same layout.
The ECO's setup repair had reached +20.6 ps and was taken back by the router because it lowered hold slack while
hold still missed at FF (-5.8 ps). With hold repaired first, then setup, then hold again, the repair stands (top-24:
setup +17.8 ps, hold +4.3 ps, hold buffers 7.9%).

The whole sign-off run on top-24 passed every check but these::

    FAIL  slack    hold/func/FF and hold/shift/FF: -2.3 ps, u_store.gen_pair[2].u_pair.write_data_q[39] to
                   u_store.gen_pair[1].u_pair.write_data_q[11]/SI; 5 of 14022 endpoints miss, by 4.9 ps in all
    OPEN  gatesim  final netlist, seed 2: the filter's assertion before reset (above)

Setup met by 16.0 ps at sign-off; 27 checks passed, DRC, LVS, IR and levels among them. The flat checks on
top-24 gave::

    CHECK flat_timing PASS setup WNS 30.2 ps, hold WNS 4.2 ps over 4 runs
    CHECK clock_insertion FAIL insertion max 535.3 ps (cap 595), skew 71.2 ps (limit 100), 3 of 7 budget windows met
      not met: partition clock port to its port registers 214.4 to 231.6 ps (window 215 to 235)
      not met: engine pin to every top flop 487.3 to 535.3 ps (window 450 to 530)
      not met: engine pin to the pair-channel registers 504.7 to 535.3 ps (window 495 to 530)

The late registers are pair 1's write-data registers, behind its write gate. The tree builder gave that gate's tree
three levels where the other pairs' have two, and the gate stands by the tap, 100 um from its registers; with its
pads gone the ECO's trim could not bring it nearer the aim (523.6 ps against 507 in the flow's measure, which reads
about 8 ps under the flat check). The same late branch is the capture side of the worst hold miss above. The
filter's port registers sit 5 ps earlier in flat timing than in the filter's own, since the top's BUFx12f tap
drives its clock port with a sharper edge than the BUFx2 of the filter's constraints.

ECO trials on the top-24 route
------------------------------

Each trial ran the ECO and final stages on top-24's routed database with one change, then ``signoff run --only
slack`` on a copy of the configuration that names the trial's DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow setup / hold
     - Hold buffers
     - Sign-off setup / hold
     - Flat insertion
   * - gated trees to SLVT, hold margin 4 ps
     - +14.0 / +4.3 ps
     - 7.9%
     - +29.0 / -1.5 ps (4 scan hops between pair 1's and pair 0's capture registers)
     - 464.0 to 526.8 ps, only the filter's port registers outside (214.4 ps)
   * - the same, hold margin 7 ps
     - +13.4 / +6.0 ps
     - 8.7%
     - +29.1 / -0.6 ps (2 such hops)
     - not run
   * - the same, hold margin 10 ps
     - +23.8 / +8.6 ps
     - 9.5%
     - +24.3 / +3.1 ps
     - not run

The ECO now takes a gated tree that stays more than 3 ps late once its pads are gone to the SLVT flavour of its
buffers, a level at a time from the leaves while each step helps (pair 1's write tree went from 523.6 to 506.2 ps
with 18 buffers), and keeps 10 ps of hold in hand.

Filter clock (filter-10)
------------------------

The filter's tree aims later, and its lane-agreement assertion waits for a reset. The root buffers come in steps of
about 16 ps, so the estimate could reach 227.7 or 243.3 ps with BUFx12f and 224.0 or 239.2 ps with BUFx6f; five
BUFx4f give 232.1 ps. filter-10 puts its port registers at 223.3 to 227.6 ps in its own timing and 224.3 to 229.4 ps
in the flat check, and passed its whole sign-off run (setup +17.1 ps, hold +9.4 ps, 27 checks).

Register and store aims (top-25 to top-27)
------------------------------------------

top-25, on filter-10's views with the new ECO, met setup by 17.8 ps and hold by 10.0 ps in the flow's timing, but
the flat check put pair 6's capture registers at 532.7 ps. The flat check reads the top's registers 8 to 9 ps later
than the flow's own measure on the same extraction (479.7 to 524.5 ps in the flow against 489.1 to 532.7 ps flat),
since it loads each partition's clock port with the partition's own tree rather than its view's pin. The register
aims were lowered by 8 ps (484 and 499 ps). top-26 met all seven windows in the flat check (455.2 to 520.8 ps, skew
65.6 ps), and sign-off's slack check passed (+27.0 / +4.9 ps), but the new store-lead check put pairs 1 and 7 at
53.8 and 50.1 ps, over the 50 ps of DR-12, where the flow had aimed 45 ps in its own measure. With 42 ps (top-27)
the leads lie within 42.4 to 48.6 ps.

The whole sign-off runs on top-25 and top-26 were stopped once the next change was taken, after 12 and 22 checks
had passed; no check had failed in either.

Sign-off of top-27
------------------

top-27 is the top built from commit eb956c6 on lane-10 and filter-10 (flow: setup +21.3 ps, hold +8.7 ps, hold
buffers 8.6%, 36,229 cells). The first whole run on it passed every check but ended on the pending row for
``gatesim``, since all 16 gate-level runs passed and nothing failed under the row any more; with the row removed, the
second whole run, ``signoff run signoff/uakari_pre.toml -j 8 --record --out build/signoff_uakari_pre``, read::

    PASS  slack        36 of 36 items passed     setup +16.8 ps (func SS), hold +4.3 ps (func and shift FF)
    PASS  clocks       16 of 16 items passed     latency 497.3 ps, skew 44.9 ps, port skew 13.8 ps, slew 51.7 ps
    PASS  gatesim      16 of 16 items passed
    PASS  ir           2 of 2 items passed       2.27% (15.9 mV) against the top's 2.5%
    PASS  drc          3 of 3 items passed       0 violations; 95,602 markers in 14 rules that stock blocks break too
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed       96.7% (control 85%); survivors 1, 97, 101, 102
    PASS  levels       2 of 2 items passed
    figures: bench_tile_cycles=16050 synth_cells=16568 die_area_um2=1.0636e+05 cell_area_um2=5184.8
             power_mw=251.79 period_ns=0.909 setup_slack_ns=0.016843 hold_slack_ns=0.00429
    SIGNOFF PASS uakari_pre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage on the top bench: 99.3% of lines and 98.2% of branches. ``runs/signoff.csv`` holds the figures of this run
and of the partitions' runs (lane-10, filter-10).

The project's own checks on top-27 with lane-10 and filter-10::

    CHECK flat_timing PASS setup WNS 29.8 ps, hold WNS 8.7 ps over 4 runs, 0 negative figures
    CHECK clock_insertion PASS insertion max 525.3 ps (cap 595), skew 63.9 ps (limit 100), 7 of 7 budget windows met
    CHECK store_lead PASS leads 42.4 to 48.6 ps over 8 of 8 pairs (window 35 to 50 ps)
    CHECK hold_buffer_area PASS uakari_pre hold 8.61%      CHECK slvt_share PASS uakari_pre 3.14%
    CHECK utilization PASS uakari_pre channels 10.008 um over 4 channels (limit 12 um)
    scan flush uakari_pre: PASS      reset X check uakari_pre: PASS

The flow's own segment report (``make clock-report-uakari_pre``) still marks some pair taps' register groups
"OUTSIDE" (down to 487.0 ps against 495): it takes every register on a pair's tap, in the flow's own measure, which
reads 8 to 9 ps under the flat check. The plan's windows are judged by the flat check, whose pair-channel group
(the 1,200 registers that talk to the store) lies at 499.9 to 519.2 ps.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was run in a clean clone with an empty HOME. The first attempt (commit 32ddc9d) built all three
levels to GDS and passed both partitions' whole runs, and showed three faults of the make rules, each mended since:

* the partitions' typical timing views, which no layout stage needs, were never built, so the top's ``macros``
  check stopped (commit 58db526);
* the three runs shared one default folder, so the top's ``power`` and ``ir`` checks found no partition report
  (commit e51cb4d);
* the top was synthesized before the partitions' views existed, without them, into a netlist of 16,580 cells
  against top-27's 16,589; its layout missed hold at sign-off by 0.3 ps on one scan hop between pairs 1 and 0
  (commits b1ec549 and 0d9d93b: the layout netlist now waits for the views, and the early check has a box-only
  netlist of its own).

With these, the clone's top rebuilt from synthesis gave a netlist, a placement and a final DEF identical to top-27's,
byte for byte, so the sign-off of top-27 holds for a clean rebuild.

The clone was then brought to commit 0d9d93b and ``make signoff THREADS=8 CHECK_JOBS=4`` was run there whole. Its
partitions' final DEFs are those of lane-10 and filter-10, byte for byte. It ended::

    SIGNOFF PASS fft_lane: 27 passed
    SIGNOFF PASS paganin_filter: 27 passed
    SIGNOFF PASS uakari_pre: 29 passed
    scan flush fft_lane, paganin_filter, uakari_pre: PASS
    reset X check fft_lane, paganin_filter, uakari_pre: PASS
    CHECK flat_timing PASS setup WNS 29.8 ps, hold WNS 8.7 ps over 4 runs
    CHECK store_lead PASS leads 42.4 to 48.6 ps over 8 of 8 pairs
    13 passed, 0 failed      (the own checks)
    10 passed, 0 failed      (the steps of make signoff)

Sign-off of top-28
------------------

top-28 is the top built from commit b7e7e72 on lane-10 and filter-10, with the aims and the capture-gate trim that
the flat checks on sign-off's extraction called for (``top_route.rst``; flow: setup +15.8 ps, hold +6.8 ps, hold
buffers 8.5%, 36,193 cells). ``signoff run signoff/uakari_pre.toml -j 8 --out build/signoff_uakari_pre``, run in a
clone of that commit, read::

    PASS  slack        36 of 36 items passed     setup +15.1 ps (func SS), hold +5.0 ps
    PASS  clocks       16 of 16 items passed     latency 492.7 ps, skew 45.1 ps, port skew 15.4 ps, slew 52.8 ps
    PASS  gatesim      16 of 16 items passed
    PASS  ir           2 of 2 items passed       2.27% (15.9 mV, VSS at u_filter) against the top's 2.5%
    PASS  drc          3 of 3 items passed       0 violations; 95,542 markers in 14 rules that stock blocks break too
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed       96.7% (control 85%); survivors 1, 97, 101, 102
    PASS  record       18 of 18 items passed     every figure within its tolerance of top-27's record
    figures: bench_tile_cycles=16050 synth_cells=16568 die_area_um2=1.0636e+05 cell_area_um2=5178.4
             power_mw=251.79 period_ns=0.909 setup_slack_ns=0.015085 hold_slack_ns=0.004974
    SIGNOFF PASS uakari_pre: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone had no locked limits beside it, so ``lock`` had nothing to compare there. ``signoff run
signoff/uakari_pre.toml --only lock,design,bench,gatesim`` in this checkout, on the stalls bench of commit
eb8a59a, passed all four (lock 2 of 2, gatesim 16 of 16). The whole run was then repeated in this checkout with
``--record`` (commit 4c7f6f5, with the lock compared): ``SIGNOFF PASS uakari_pre: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record``, with the same figures, which it wrote to ``runs/signoff.csv``.

The project's own checks on top-28 with lane-10 and filter-10, on the layout flow's extraction::

    CHECK flat_timing PASS setup WNS 21.3 ps, hold WNS 6.9 ps over 4 runs, 0 negative figures
    CHECK clock_insertion PASS insertion max 517.8 ps (cap 595), skew 58.6 ps (limit 100), 7 of 7 budget windows met
    CHECK store_lead PASS leads 39.5 to 44.8 ps over 8 of 8 pairs (window 35 to 50 ps)
    CHECK hold_buffer_area PASS uakari_pre hold 8.54%      CHECK slvt_share PASS uakari_pre 3.10%
    CHECK utilization PASS uakari_pre channels 10.008 um over 4 channels (limit 12 um)

and on sign-off's extraction (``make checks-signoff-parasitics``)::

    CHECK clock_insertion PASS insertion max 526.5 ps (cap 595), skew 63.3 ps (limit 100), 7 of 7 budget windows met
    CHECK store_lead PASS leads 40.1 to 47.1 ps over 8 of 8 pairs (window 35 to 50 ps)
    CHECK flat_timing PASS setup WNS 15.5 ps, hold WNS 5.0 ps over 4 runs, 0 negative figures

Rebuild of top-28 from a clean checkout
---------------------------------------

``make signoff THREADS=8 CHECK_JOBS=4`` ran in a clean clone of commit 4c7f6f5, placed beside the locked limits,
with an empty HOME. It built every level from synthesis; the final DEF, netlist, SPEF and GDS of the top are those
of top-28 byte for byte, and the partitions' final DEFs those of lane-10 and filter-10. It ended after 77 minutes::

    SIGNOFF PASS fft_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS paganin_filter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS uakari_pre: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan flush fft_lane, paganin_filter, uakari_pre: PASS
    reset X check fft_lane, paganin_filter, uakari_pre: PASS
    checks: 13 passed, 0 failed
    checks-signoff-parasitics: 4 passed, 0 failed
    11 passed, 0 failed

Surviving mutants
-----------------

The mutant check leaves four survivors on the top: mutant 1 of the 30 drawn over all modules, and mutants 97, 101 and
102 of the 20 drawn in control logic. The sign-off's own proofs of all four ran out of time, so none of them is proved
equivalent. We read the RTL around each one against the specification and found no sequence at the engine's ports that
changes an output in any cycle, so none of them has a test that kills it. The bench gained one longer output stall,
which makes mutant 102 act for the first time, and it still survives.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 1
     - ``pass_sequencer.sv`` line 163, ``!position[12]`` stuck at 1 in the read valid of pass 4
     - survives, its condition is never reached (proved)
   * - 97 (control)
     - ``write_path.sv`` line 143, ``!word_rows`` stuck at 1 in ``word_column_last``
     - survives, no output shows it
   * - 101 (control)
     - ``reg_handshake_core.sv`` line 43, ``if (start)`` inverted, so the held access loads in every cycle but
       that of ``start``
     - survives, no output shows it at the specified clocks
   * - 102 (control)
     - ``pass_sequencer.sv`` line 315, ``advance`` stuck at 1 in ``advance && pass_end``, which returns
       ``lane_inverse`` to forward
     - survives, no output shows it

Mutant 1. In pass 4 the position counter starts at 0, steps once per enabled cycle and returns to 0 after position
3,239 (``PASS4_END`` minus one). Reset and every pass entry also set it to 0, so bit 12 is 0 throughout pass 4 and
``!position[12]`` is already 1 there. The other arm of the read decode, which serves passes 2 and 3, keeps the term.

Mutant 97. With the mutant, ``word_column_last`` also rises on the row words of pass 1 whose index ends in 127, and
the column statistics run their compares on those words. Their only result is ``column_sum_max``, which only the shift
of pass 3 reads and no register shows. The ``write_start`` pulse at position 100 of pass 2 clears it and the column
sums, while the last of these compares ends eight enabled cycles after the last word of pass 1, near the start of pass
2. Every word of a column pass has ``word_rows`` at 0, where the mutated term equals the design's, so S_2 and the
shift of pass 3 come out the same.

Mutant 101. The mutant loads the held address, direction and write data in every cycle except the one in which
``start`` is high, so in the access cycle that follows it holds the values of the cycle before ``start``. The register
file uses them in that access cycle only. The APB side changes them only while it is idle with ``request`` low. It
raises ``request`` one ``pclk`` cycle later at the earliest, and after ``request`` falls, by the handshake or by
``presetn``, it takes a new address one ``pclk`` cycle later at the earliest. The two values could therefore differ
only with a ``pclk`` period shorter than two ``clk`` periods, the depth of the request synchronizer, and the
specification gives 10 ns against 0.909 ns.

Mutant 102. The mutant turns the lanes to forward in the first cycle at the last position of pass 4, 3,239, even while
``advance`` is low, where the design waits for the next enabled cycle. The lanes' last samples are on their outputs at
position 3,237, so at 3,239 the lanes hold no valid sample and no first flag. The earlier change reaches only the mode
muxes and twiddle selects of empty lanes, whose data registers then take other values in slots without a valid flag.
The write path, the statistics, the output buffer and the status bits take valid samples only, and the next tile's
first samples reach the lanes after both versions have turned to forward.

Bench change
~~~~~~~~~~~~

A stall at the last position of pass 4 needs beats held in the skid buffer while the drain's last positions pass. No
run did that, so mutant 102 never acted. The drain-hold tile of the ``stalls`` run now also holds ``m_axis_tready``
low for 150 cycles once it has taken beat 2,300. This keeps the last three beats buffered past the end of pass 4, and
the engine stalls again and again in the drain's last positions. The run checks every beat, the held output and the
beat and ``tlast`` counts as before.

Besides the sign-off, we built two copies of the bench that are not kept. One, on the RTL, counted the conditions
above in every run. Pass 4 never had bit 12 of its position set. Row words with an index ending in 127 came 64 to 448
times a run. The APB side's held access never changed between the cycle before ``start`` and the cycle of ``start``,
over 2,216 to 2,698 accesses a run. The enable was low at the last position of pass 4 only in the new ``stalls`` run,
in two cycles, with the valid flags of all four lanes clear. The other copy, built on the sign-off's mutated netlist,
printed every output of the engine at every ``clk`` and ``pclk`` edge. In every run, each of the four mutants gave the
same trace as no mutant, line for line, while a caught mutant (16) changed the trace of ``random_start``. This covers
the bench's own stimulus and is no proof. For mutant 1 there is one: ``make proof-pass4-position`` (in CI) binds two
assertions to the sequencer alone (``tb/formal``) and proves by k-induction in Yosys's formal flow, from a start of
zeros and under any inputs, that the pass never exceeds 4 and that the position stays at or below 3,239 in pass 4.
The same run with a bound of 100 is not proved, so the assertions are not vacuous.

Sign-off runs
~~~~~~~~~~~~~

Both runs were ``signoff run signoff/uakari_pre.toml --only design,bench,coverage,mutants -j 3``, the first on the
bench before the change and the second after it. The second read::

    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        12 of 12 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 771 s
      all       96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
      control   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
      lines     99.327 % (at least 90), 886 of 892 covered
      branches  98.163 % (at least 90), 374 of 381 covered
      survivors 1, 97, 101, 102

The first run gave the same mutant and coverage lines. The bench's run times, as the simulator's wall time in each
run's log, stay well under the bench's budget of 30 s:

.. list-table::
   :header-rows: 1

   * - Runs
     - Before (s)
     - After (s)
   * - ``stalls``
     - 2.59
     - 2.59
   * - all eight
     - 22.4
     - 22.0
