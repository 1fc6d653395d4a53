Partition sign-off
==================

Each partition's final layout (lane-9, filter-7 in ``runs.csv``) went through one whole sign-off run, functional
and shift modes at SS, TT and FF on its own extraction, with ``--record``. Neither partition is signed off. Apart
from the open items below, every check passed on both partitions, and each of the remaining failures is a
``*:`` row of the pending list under which nothing fails at the partitions any more (antenna, clocks, constrained,
corners, crossings, drc, electrical, equiv, exceptions, gatesim, grid, ir, lvs, macros, parasitics, placement,
power, record, routing, rtl, sdc). Those rows stay for the top until they are narrowed to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - fft_lane
     - paganin_filter
   * - Setup slack, func (SS / FF)
     - +21.1 / +69.5 ps
     - +6.0 / +59.8 ps
   * - Hold slack, func (SS / TT / FF)
     - -104.6 / -107.1 / -107.1 ps
     - -109.6 / -110.4 / -111.3 ps
   * - Clock latency at SS, skew, port skew
     - 222.9 ps, 11.2 ps, 3.4 ps
     - 224.9 ps, 7.2 ps, 3.6 ps
   * - Clock pin slew at TT
     - 30.7 ps
     - 22.9 ps
   * - Utilisation, cell area
     - 55.31%, 3,367.1 um2
     - 52.02%, 1,952.1 um2
   * - Static drop (limit 0.5%)
     - 0.47%
     - 0.36%
   * - Router markers, DRC violations
     - 0, 0
     - 0, 0
   * - Power
     - 19.5 mW
     - 37.1 mW

Open items, from the reports::

    fft_lane
    OPEN  structure    fail unread_input: 2 unread inputs not listed under [[allow]]: in_im[0], in_re[0]
    OPEN  slack        fail hold/func/FF: -0.10712 ns, advance to ...ram_line.u_ram.u_regfile/ren_in;
                            37 of 7628 endpoints miss, by 2.167 ns in all
                       fail output_hold/func/FF: -0.018253 ns, valid_q[73]$_DFF_P_/QN to scan_out[0];
                            36 of 36 endpoints miss, by 0.3713 ns in all
    paganin_filter
    OPEN  structure    fail unread_input: 3 unread inputs: lane_first[1], lane_first[2], lane_first[3]
    OPEN  slack        fail hold/func/FF: -0.11127 ns, advance to u_table.gen_bank[4].u_bank.u_ram/ce_in;
                            228 of 4029 endpoints miss, by 11.45 ns in all
                       fail output_hold/func/FF: -0.00988 ns, gen_lane[2].u_lane.out_re[13]$_DFF_P_/QN to out_re[45];
                            131 of 134 endpoints miss, by 0.3037 ns in all

The shift mode shows the same hold figures, and TT and SS the same paths slightly better. Every hold miss is a port
path or an enable that ``advance`` drives straight into a macro; why the port budget leaves no room for them is in
``partition_routing.rst``. The unread inputs follow from the RTL (the lane's rounding at ``FFT_WIDTH`` 14 and the
filter's single frame counter) and need an ``[[allow]]`` entry in each configuration.

Earlier whole runs
------------------

The lane's first two whole runs (lane-7, lane-8) failed ``ir`` with 0.589% on VDD at the register file and then
0.553% at ``clkbuf_leaf_15_clk`` beside it; the power grid change of lane-9 brought that to 0.47%. The first lane
run also failed ``design``, whose configuration named a flow file that did not exist at the time. The filter's
first whole run (filter-7) gave the same figures as the recorded one.

Not checked here
----------------

The recorded runs read the current ``final.def`` of each partition (the same checksum) and a GDS streamed with
time stamps. The flow now streams the GDS without them, so the files that the top reads differ from the judged
ones in those bytes alone, and no whole run was made on the new files.

``levels`` is not applicable at the partitions; the top's run judges them as hardened blocks. Flat timing across
the top and a partition was not run.

Runs on the new port budgets (lane-10, filter-8)
------------------------------------------------

With the port budgets of ``partition_port_budget.rst`` both partitions were rebuilt and run whole again. The first
runs failed only on ``*:`` rows of the pending list that no longer covered anything; with the list narrowed to the
top, the second runs read::

    SIGNOFF PASS fft_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=21758 die_area_um2=6946.8 core_area_um2=6573.2 cell_area_um2=3380.5 power_mw=19.557
             setup_slack_ns=0.007257 hold_slack_ns=0.008531
    SIGNOFF PASS paganin_filter: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=12117 die_area_um2=11001 core_area_um2=10547 cell_area_um2=1981.9 power_mw=37.135
             setup_slack_ns=0.0091 hold_slack_ns=0.012482

.. list-table::
   :header-rows: 1

   * - Figure
     - fft_lane (lane-10)
     - paganin_filter (filter-8)
   * - Setup / hold slack, worst mode and corner
     - +7.3 / +8.5 ps
     - +9.1 / +12.5 ps
   * - Clock latency, skew, port skew
     - 233.3, 7.0, 2.5 ps
     - 221.2, 7.5, 5.0 ps
   * - Clock-pin slew at TT
     - 30.8 ps
     - 25.0 ps
   * - Utilisation
     - 55.51%
     - 52.48%
   * - Static drop (limit 0.5%)
     - 0.47%
     - 0.32%
   * - Router violations
     - 0
     - 0

Antenna is not applicable on ASAP7, which has no antenna rules. The runs are in ``build/signoff_fft_lane`` and
``build/signoff_paganin_filter``.

Runs on a new machine (lane-10 again, filter-10)
------------------------------------------------

Both partitions were built again from a clean checkout on a new machine. The lane came out as lane-10 (the same
final figures) and its whole run with ``--record`` gave the same figures as before, so ``runs/signoff.csv`` did not
change for it::

    SIGNOFF PASS fft_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.007257 hold_slack_ns=0.008531 cell_area_um2=3380.5 power_mw=19.557

The filter was rebuilt as filter-10 (the lane-agreement assertion waits for a reset; five BUFx4f root buffers, see
``top_signoff.rst``) and passed whole::

    SIGNOFF PASS paganin_filter: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=12117 die_area_um2=11001 cell_area_um2=1973.5 power_mw=37.119 setup_slack_ns=0.017103
             hold_slack_ns=0.009362

filter-10: clock latency 224.5 ps, skew 6.9 ps, port skew 4.4 ps, clock-pin slew 25.0 ps at TT, static drop 0.32%,
lines and branches 100%, mutants 100% (control 100%). The lane's control mutants stand at 95% with survivor 102
(a bit of a position counter's reset value, see Surviving mutants below).

Timing views
------------

Each partition's Liberty view is written in a session that has read only that corner's libraries, from the final
database and its SPEF, with the constraints read without port drivers. With several corners loaded in one
session, the fast view would take the slow corner's clock-to-output and hide hold misses at the top. The views of
lane-10 and filter-10 keep the corners apart. Clock-to-output arcs at the smallest load and slew, in ps:

.. list-table::
   :header-rows: 1

   * - View
     - Lane outputs (72 arcs)
     - Filter outputs (268 arcs)
   * - slow
     - 347.4 to 403.4
     - 359.4 to 433.4
   * - typical
     - 255.0 to 291.6
     - 255.3 to 303.9
   * - fast
     - 202.7 to 229.4
     - 196.1 to 231.3

Surviving mutants
-----------------

The lane's mutant check catches every one of the 30 mutants drawn over all modules and 19 of the 20 in control logic.
The survivor, mutant 102, inverts bit 2 of the reset value of unit 2's frame position (``fft_lane.sv`` line 227), so
the butterfly of span 32 leaves reset at position 4 in place of 0. The sign-off's proof of it ran out of time, so it
is not proved either way, and the lane bench was not changed for it.

The first ``in_first`` after a reset restarts the position one cycle before that frame's first sample reaches unit 2,
so every frame is paired in its own blocks, and its outputs, flags and ``saturated`` pulses are unchanged. Before that
restart the butterfly pairs samples that belong to no frame, such as what a reset left in the lane or samples taken
with ``in_valid`` low, in other blocks. ``out_re`` and ``out_im`` then differ in cycles in which ``out_valid`` is low.
The specification gives the lane's outputs only for the samples of frames and leaves their values in the other cycles
open, so no check drawn from it can catch this mutant, and it stays a survivor.

We built a copy of the lane bench on the sign-off's mutated netlist, not kept, that printed the lane's outputs in
every cycle of the ``mixed`` run. With mutant 102 on, 119 cycles differ from the trace without it, all with
``out_valid`` low, after the first reset and after the two resets in mid-frame, and the run still passes.

``signoff run signoff/fft_lane.toml --only design,bench,coverage,mutants -j 4`` on the unchanged bench read::

    PASS  mutants      2 of 2 items passed, 101 s
      all       100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
      control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
      lines     100 % (at least 90), 140 of 140 covered
      branches  100 % (at least 90), 65 of 65 covered
      survivor  102 (control), rtl/fft_lane/fft_lane.sv:227, unit[2].position_q
