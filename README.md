# Uakari-PRE

Uakari-PRE is a Paganin single-distance phase retrieval engine for a synchrotron microtomography camera processor,
taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.1 GHz. It takes padded 128 × 128 tiles of normalized
transmission on a 64-bit AXI4-Stream, runs a 2-D FFT, the Lorentzian low-pass 1/(1 + zδ|k|²/μ), an inverse 2-D FFT
and −ln in four passes over a tile store, and returns the 96 × 96 phase map. The top (`uakari_pre`: tile store of
sixteen 256x128 SRAMs, pass sequencer, stream stages, APB registers) holds four hardened FFT lanes (`fft_lane`) and
one hardened filter (`paganin_filter`). The plan and the specification are in [doc/spec.rst](doc/spec.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed top](doc/images/uakari_pre_routed.png)

**Release 1.0 is commit 83b5ea5, and the engine is signed off at every level.** `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, beside the locked limits, built lane-11, filter-11
and top-30 from synthesis (the same byte for byte as the working layouts) and gave SIGNOFF PASS with the release
bars for `fft_lane` (29 passed), `paganin_filter` (29) and `uakari_pre` (30), with every own check passing: 14
steps passed, 0 failed, in 83 minutes (`runs/release.rst`). `signoff/pending` is empty.

## RTL freeze

The RTL was frozen at commit 3e413a1 and changed after that for the number review (cases R3-1 to R3-3 in
[doc/design_review.rst](doc/design_review.rst)): the lane's `round_even` port and input clamp (8239327), the top's
pass 1 rounding, DARK bit, PIXEL_CEILING and CLAMPED_PIXELS (f59a897), and a simulation-only change to the filter's
lane-agreement assertion after a gate-level failure from a random start (e698a7b). The RTL is frozen again at commit
e698a7b, the last change to `rtl/`. From here on an RTL change needs a reason from a report, a review or a failing
test. The outline is 2:1 at 461.208 × 230.604 µm (lane 61.848 × 112.320 µm, filter 97.944 × 112.320 µm, 10 µm
channels). It is a locked goal of each level and a fixed figure in each level's layout settings.

## Targets and results

Figures name the run that gave them: `runs/runs.csv` rows (layout), testbench runs, or sign-off runs (`signoff run
signoff/LEVEL.toml`, records in `runs/`). The final runs are lane-11 (built from commit 7c3bc4e), filter-11 (built
from f68dedd) and top-30 (built from febb4e7); the release run rebuilt all three at 83b5ea5 byte for byte, and its
sign-off and own checks gave the figures below. The layout flow extracts with sign-off's own settings, so the flow's,
sign-off's and the flat checks' parasitics are one extraction (`runs/extraction.rst`). Layout figures are at SS with
5% OCV and the specification's uncertainty on extracted parasitics unless the row says otherwise. The store and
coefficient macros have typical views only, so every figure that rests on them is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile rate | at most 18,000 cycles a tile | 16,050 cycles (142 projections/s at 1.1 GHz) | top bench `+test=workload`, `FIGURE tile_cycles`, in the bench check of top-30's sign-off run |
| Core clock | 909 ps at SS, 0.63 V, 100 C | setup slack lane +17.0 ps, filter +17.3 ps, top +19.6 ps (sign-off); +19.6 ps flat across both levels | sign-off on lane-11, filter-11, top-30; `make checks` on them |
| Hold, SS and FF | no negative slack | lane +0.06 ps, filter +10.3 ps, top +1.4 ps (sign-off); +1.4 ps flat | as above |
| Insertion delay | at most 595 ps | 465.9 to 522.4 ps at SS at every sink of both levels (272.2 to 323.5 ps at FF), all seven windows of the plan's clock budget met | `make checks` (flat insertion) and `make clock-table` on top-30 |
| Skew through both levels | at most 100 ps | 56.5 ps at SS over all 22,722 sinks (51.2 ps at FF) | as above |
| Store clock lead (DR-12) | 35 to 50 ps per pair | 39.4 to 46.3 ps | `make check-store-lead` on top-30 |
| Hold buffers | under 10% of cell area | lane 0.74%, filter 4.75%, top 7.81% | lane-11, filter-11, top-30 |
| SLVT share | at most 32% of cells | lane 7.99%, filter 7.09%, top 3.22% | lane-11, filter-11, top-30 |
| Utilization | A 55%, B 52% | A 55.45%, B 52.42% | lane-11, filter-11 |
| Channels between partitions | at most 12 µm | 10.008 µm | `make check-utilization-uakari_pre` on top-30 |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | top 2.27%, lane 0.47%, filter 0.32% | sign-off on top-30, lane-11, filter-11 |
| FFT width | 14 to 18 bits | 14 (21,899 synthesized lane cells against an estimate of 21,000) | `runs/fft_width.rst`, `runs/closure_r3.rst` |
| Accuracy against floating point | stated in the specification | at most 13 LSB rms for tiles with s_2 of 5 or less over tables from 5 to 50 mm (textured tile 3.40 LSB rms); DARK flags the rest | `python3 -m model.accuracy ladder` and `distance`, [doc/accuracy.rst](doc/accuracy.rst) |

Placed cells: top 37,012, lane 22,979, filter 14,115 (unique 74,106; 143,043 with four lanes), against the plan's
estimates of 11,000, 21,000 and 22,000. Power at sign-off's activity: 253.3 mW for the engine, of which each lane
19.8 mW and the filter 37.1 mW.

## What passes and what is open

- Sign-off: `fft_lane` (lane-11), `paganin_filter` (filter-11) and `uakari_pre` (top-30, with the partitions as
  hardened blocks) each give SIGNOFF PASS with the release bars in the release run: setup +17.0, +17.3 and +19.6
  ps, hold +0.06, +10.3 and +1.4 ps, IR 0.47%, 0.32% and 2.27%, DRC 0, LVS, crossings, gate-level runs and levels
  passing (`runs/release.rst`). An earlier whole run of top-30 had stopped in its gate-level runs from one random
  start on the filter's lane-agreement assertion, which took a random low cycle of the registered reset for a
  reset; the assertion now waits for eight low cycles (e698a7b, simulation only) (`runs/closure_r3.rst`).
- Layout: at every level the global routes end with no gcell edge over the adjusted capacity, which the global
  routing and ECO stages require before detailed routing, and the detailed routes and the ECO end with no violation
  and no antenna fault. M6 at the top keeps a twentieth of its capacity back south of the store for later ECOs;
  over the store it keeps none (`runs/top_route.rst`, `runs/closure_r3.rst`).
- Function: all three benches pass in the simulator and under sign-off's `design`, `bench` and `gatesim` checks,
  with the number review's tests, which failed on the frozen RTL first (`runs/bench_r3.rst`). Coverage: top 99.36%
  of lines and 98.03% of branches, lane and filter 100%. Mutants: top 96.7% (control 85%), lane 100% (95%), filter
  100%. The top mutants 0, 97, 101 and 102 and the lane mutant 102 survive, with the arguments in
  `runs/top_signoff.rst` and `runs/partition_signoff.rst`; the k-induction proof `make proof-pass4-position` shows
  that mutant 0's condition never arises. The closing of each review finding is in
  [doc/design_review.rst](doc/design_review.rst).
- The project's own checks on the final layouts (`make checks`, 13 passed): flat timing across both levels with
  every lane placement (setup +19.6 ps, hold +1.4 ps), the flat insertion and skew table with all seven budget
  windows met, the store clock lead, and the SLVT, hold-buffer, utilization and channel checks; the floorplan and
  scan rules at every level on the final DEFs (outline, 2:1, pins, mirrored pairs and lanes, layers, chains); the
  scan flush through every chain and the four-state X check after reset. The SDC sets no clock-path slew limit, so
  the clock-slew check has nothing to measure. Each check was seen to fail on a bad input (`make checks-selftest`,
  `make check-floorplan-selftest`).
- `make ci` passed from a clean clone of commit 35a1b2d with an empty HOME (17 steps, 0 failed), as it had at
  febb4e7 (16 minutes with 4 threads).
- Hand-off: `make handoff` writes GDS, LEF, Liberty, netlists, SPEF and SDC of every level with a manifest, and
  reads the engine's LEF and Liberty back as a chip would (`runs/handoff.rst`, [doc/integration.rst](doc/integration.rst)).
- Open: nothing in `signoff/pending`. The store and coefficient macros have typical-only views, so the paths and
  the power that rest on them are estimates. The lane's hold at FF is met by 0.06 ps, on its output ports: the
  flow's ECO reads those ports 12.7 ps worse than sign-off, since it counts their budgets from a register chosen
  over both corners at once, and sign-off chooses one for each corner. The lane's port registers come 215.8 ps after
  its clock port, 0.8 ps inside the plan's window. The store's read registers are placed at the north end of the
  pair channels, up to 75 µm from their macros' read pins, which loads the rows north of the store with east-west
  wires; the top's ECO holds the cells there. The accuracy guarantee does not cover tables under 2 mm (the disk tile
  is 33.73 LSB rms at 1 mm). The lane mutant 102 and the top mutants 0, 97, 101 and 102 survive.

## Using the repository

The required tools are the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and OpenSTA, KLayout, and
Python 3.11 with numpy and pytest. The test command is

    make ci

which `.ci/run` calls. It runs the model's tests, sign-off's lock, design, bench, coverage and mutant checks of
each level, the lane and the filter through placement with the lane's equivalence proof, the floorplan rules on
both placed partitions and their failure demonstrations, the own checks' failure demonstrations, the proof of the
sequencer's pass 4 position bound and sign-off's early check of every level. `make signoff` builds every level to
GDS with the partitions' views, runs the whole sign-off, partitions first (`SIGNOFF_FLAGS=--release` applies the
release bars), and then the project's own checks on the final layouts (floorplan and scan rules, scan flush,
four-state X check, flat timing, insertion and skew, store lead, SLVT, hold buffers, utilization and channels, clock
slew), the flat ones again on sign-off's own files; its last line counts the steps that passed and failed. After
it, `make handoff` writes the hand-off views to `build/handoff`, and `make clock-table` and `make clock-budget` the
integration notes' clock tables. `make help` lists the other targets.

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
