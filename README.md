# Uakari-PRE

Uakari-PRE is a Paganin single-distance phase retrieval engine for a synchrotron microtomography camera processor,
taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.1 GHz. It takes padded 128 × 128 tiles of normalized
transmission on a 64-bit AXI4-Stream, runs a 2-D FFT, the Lorentzian low-pass 1/(1 + zδ|k|²/μ), an inverse 2-D FFT
and −ln in four passes over a tile store, and returns the 96 × 96 phase map. The top (`uakari_pre`: tile store of
sixteen 256x128 SRAMs, pass sequencer, stream stages, APB registers) holds four hardened FFT lanes (`fft_lane`) and
one hardened filter (`paganin_filter`). The plan and the specification are in [doc/spec.rst](doc/spec.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed top](doc/images/uakari_pre_routed.png)

**The engine is signed off at every level.** `fft_lane` (lane-10), `paganin_filter` (filter-10) and the top,
`uakari_pre` (top-28, with the partitions as hardened blocks), each give SIGNOFF PASS in a whole sign-off run in
both modes at SS, TT and FF, and the project's own checks pass on the same layouts. `signoff/pending` is empty.

## RTL freeze

The RTL is frozen at commit 3e413a1, the last change to `rtl/` (the filter's lane-agreement assertion now waits
for a reset; a simulation-only change, with the reason in its commit message and in `runs/top_signoff.rst`). From
here on an RTL change needs a reason from a report, a review or a failing test. The engine's outline, from the
measured partition sizes and the 55% and 52% utilization targets, is 2:1 at 461.208 × 230.604 µm, a die area of
106,357 µm² (lane 61.848 × 112.320 µm, filter 97.944 × 112.320 µm, 10 µm channels; see the floorplan section of
[doc/spec.rst](doc/spec.rst)). It is the figure to fix as a limit.

## Targets and results

Figures name the run that gave them: `runs/runs.csv` rows (layout), testbench runs, or sign-off runs (`signoff run
signoff/LEVEL.toml`, records in `runs/`). The final runs are lane-10 and filter-10, built from commit eb956c6, and
top-28, built from commit b7e7e72 (later commits change the layout flow only in comments, and the rebuild is the
same byte for byte). Layout figures are at SS with 5% OCV and the specification's uncertainty on extracted
parasitics unless the row says otherwise. Flat figures are given on the layout flow's extraction and, in
parentheses, on sign-off's own extraction of the same layouts. The store and coefficient macros have typical views
only, so every figure that rests on them is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile rate | at most 18,000 cycles a tile | 16,050 cycles (142 projections/s at 1.1 GHz) | top bench `+test=workload`, `FIGURE tile_cycles`, in the bench check of top-28's sign-off run |
| Core clock | 909 ps at SS, 0.63 V, 100 C | setup slack lane +7.3 ps, filter +17.1 ps, top +15.1 ps (sign-off); +21.3 ps (+15.5 ps) flat across both levels | sign-off on lane-10, filter-10, top-28; `make check-flat-timing` and `make checks-signoff-parasitics` on top-28 |
| Hold, SS and FF | no negative slack | lane +8.5 ps, filter +9.4 ps, top +5.0 ps (sign-off); +6.9 ps (+5.0 ps) flat | as above |
| Insertion delay | at most 595 ps | 459.1 to 517.8 ps (463.1 to 526.5 ps) at every sink of both levels (store clock pins 459.1 to 468.5, top flops 476.3 to 517.8, partition sinks 491.2 to 515.2), all seven windows of the plan's clock budget met on both extractions | `make check-clock-insertion` and `make checks-signoff-parasitics` on top-28 |
| Skew through both levels | at most 100 ps | 58.6 ps (63.3 ps) over all 22,631 sinks; lanes 8.1 ps, filter 23.7 ps | `make check-clock-insertion` on top-28 |
| Store clock lead (DR-12) | 35 to 50 ps per pair | 39.5 to 44.8 ps (40.1 to 47.1 ps) | `make check-store-lead` on top-28 |
| Hold buffers | under 10% of cell area | lane 1.1%, filter 4.7%, top 8.5% | lane-10, filter-10, top-28 |
| SLVT share | at most 32% of cells | lane 12.0%, filter 7.1%, top 3.1% | lane-10, filter-10, top-28 |
| Utilization | A 55%, B 52% | A 55.51%, B 52.40% | lane-10, filter-10 |
| Channels between partitions | at most 12 µm | 10.0 µm | `make check-utilization-uakari_pre` on top-28 |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | top 2.27%, lane 0.47%, filter 0.32% | sign-off on top-28, lane-10, filter-10 |
| FFT width | 14 to 18 bits | 14 (21,763 synthesized lane cells against an estimate of 21,000) | `runs/fft_width.rst` |
| Accuracy against floating point | stated in the specification | 4.1 LSB rms on a textured tile, flat tiles exact (width 14) | `python3 -m model.accuracy`, [doc/accuracy.rst](doc/accuracy.rst) |

Placed cells: top 36,193, lane 23,136, filter 14,080 (unique 73,409; 142,817 with four lanes), against the plan's
estimates of 11,000, 21,000 and 22,000. Power at sign-off's activity: 251.8 mW for the engine, of which each lane
19.6 mW and the filter 37.1 mW.

## What passes and what is open

- Sign-off: `fft_lane` (lane-10) and `paganin_filter` (filter-10) give SIGNOFF PASS in whole runs, and so does the
  top, `uakari_pre` (top-28), with the partitions as hardened blocks: 29 checks passed, among them slack, clocks,
  crossings, gatesim, DRC (0 violations), LVS, IR and levels. The records are in
  `runs/partition_signoff.rst` and `runs/top_signoff.rst`, the figures in `runs/signoff.csv`, and `signoff/pending`
  is empty.
- Layout: at every level the global routes end with no gcell edge over the adjusted capacity, which the global
  routing and ECO stages now require before detailed routing (`runs/top_route.rst`), and the detailed routes and
  the ECO end with no violation and no antenna fault.
- Function: all three benches pass in the simulator and under sign-off's `design`, `bench` and `gatesim` checks
  (the top on its synthesized and final netlists from three random starts and from all ones), with coverage (top:
  99.3% of lines, 98.2% of branches; lane and filter 100%) and mutants (top 96.7%, control 85%; filter 100%; lane
  100%, control 95%). Four top mutants and one lane mutant survive. No output of the top shows any of the four in
  any cycle of the benches, and for mutant 1 a k-induction proof (`make proof-pass4-position`) shows that its
  condition never arises. The lane mutant changes the lane's outputs only in cycles without a valid sample, which
  the specification leaves open (`runs/top_signoff.rst`, `runs/partition_signoff.rst`). The closing of each review
  finding is in [doc/design_review.rst](doc/design_review.rst).
- The project's own checks on the final layouts: flat timing across both levels with every lane placement (setup
  +21.3 ps, hold +6.9 ps, lane-to-filter hold +179.0 ps at FF), the flat insertion and skew table with all seven
  budget windows met, the store clock lead, each of these also on sign-off's own extraction (setup +15.5 ps, hold
  +5.0 ps, insertion up to 526.5 ps, leads 40.1 to 47.1 ps), the scan flush through every chain of all three
  levels, the four-state X check after reset at every level, and the SLVT, hold-buffer, utilization and channel
  checks all pass. The SDC sets no clock-path slew limit, so the clock-slew check has nothing to measure. Each
  check was seen to fail on a bad input (`make checks-selftest`).
- `make ci` passed from a clean clone of commit 4c6a963 with an empty HOME (13 steps, the pass 4 position proof
  among them, 0 failed, about 10 minutes), as it had at earlier commits (eb956c6, 1f2f6e7, 0d9d93b, ea185bb).
- `make signoff THREADS=8 CHECK_JOBS=4` in a clean clone of commit 4c7f6f5, beside the locked limits and with an
  empty HOME, built all three levels from synthesis to GDS (lane-10, filter-10 and top-28 again, byte for byte) and
  ended "11 passed, 0 failed" in 77 minutes: SIGNOFF PASS for `fft_lane` (28 passed), `paganin_filter` (28) and
  `uakari_pre` (30, lock and record included), the scan flush and the X check at every level, 13 of 13 own checks
  and 4 of 4 flat checks on sign-off's extraction (`runs/top_signoff.rst`). An earlier clean-clone run had shown
  three faults of the make rules, mended since (58db526, e51cb4d, b1ec549, 0d9d93b).
- Open: nothing in `signoff/pending`. The store and coefficient macros have typical-only views, so the paths and the
  power that rest on them are estimates. Sign-off extracts each level again, with about a tenth less wire
  capacitance than the layout flow's extraction, which the flow's ECO and the partitions' timing views use. The
  flow therefore reads hold a few picoseconds better than sign-off does, and its 10 ps ECO hold margin covers the
  difference at the cost of hold buffers (8.5% of the top's cell area against the 10% limit). The flow's own clock
  measure reads the top's registers 8 to 9 ps earlier than the flat check on the same extraction, and the aims
  allow for it, but its cause was not found. The lane mutant 102 and the top mutants 1, 97, 101 and 102 survive.

## Using the repository

The required tools are the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and OpenSTA, KLayout, and
Python 3.11 with numpy and pytest. The test command is

    make ci

which `.ci/run` calls. It runs the model's tests, sign-off's lock, design, bench, coverage and mutant checks of
each level, the lane through placement with its equivalence proof and floorplan check, the own checks' failure
demonstrations, the proof of the sequencer's pass 4 position bound and sign-off's early check of every level.
`make signoff` builds every level to GDS with the partitions' views, runs the whole sign-off, partitions first, and
then the project's own checks on the final layouts (scan flush, four-state X check, flat timing, insertion and skew,
store lead, SLVT, hold buffers, utilization and channels, clock slew), the flat ones on the layout flow's extraction
and again on sign-off's; its last line counts the steps that passed and failed. `make help` lists the other targets.

| Folder | Contents |
|---|---|
| `rtl/` | RTL by level, wrappers in `rtl/common`, the macros' models in `rtl/macro_models` |
| `model/` | bit-exact Python reference model, floating-point reference and case generator |
| `tests/cases/` | generated test inputs and expected outputs (`tests/cases/MANIFEST.rst`) |
| `tb/`, `designs/` | testbenches and the design descriptions that sign-off reads |
| `constraints/` | SDC of each level in `func` and `shift` mode |
| `flow/` | layout scripts by level and stage |
| `scripts/`, `tests/scan/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | table of layout runs and records of the runs that decided something |
| `doc/` | specification, interfaces, integration notes, accuracy and the review table |
