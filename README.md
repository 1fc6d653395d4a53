# Uakari-PRE

Uakari-PRE is a Paganin single-distance phase retrieval engine for a synchrotron microtomography camera processor,
taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.1 GHz. It takes padded 128 × 128 tiles of normalized
transmission on a 64-bit AXI4-Stream, runs a 2-D FFT, the Lorentzian low-pass 1/(1 + zδ|k|²/μ), an inverse 2-D FFT
and −ln in four passes over a tile store, and returns the 96 × 96 phase map. The top (`uakari_pre`: tile store of
sixteen 256x128 SRAMs, pass sequencer, stream stages, APB registers) holds four hardened FFT lanes (`fft_lane`) and
one hardened filter (`paganin_filter`). The plan and the specification are in [doc/spec.rst](doc/spec.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed top](doc/images/uakari_pre_routed.png)

**Release 1.1 is commit a967925, and the engine is signed off at every level.** `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, beside the locked limits, built lane-12, filter-11 and
top-32 from synthesis (the same byte for byte as the working layouts) and gave SIGNOFF PASS with the release bars
for `fft_lane` (29 passed), `paganin_filter` (29) and `uakari_pre` (30), with every own check passing: 14 steps
passed, 0 failed, in 69 minutes (`runs/release_1_1.rst`). Release 1.1 lays out the store's read path along its data
flow, gives M6 its reserve over the store again, brings the `pclk` tree back to two levels, gives the lane's
outputs 5 ps of hold as sign-off reads them, merges the GDS with each cell once, and adds the bench's collision
tests. Release 1.0 is commit 83b5ea5 (`runs/release.rst`), which this release leaves as it was. `signoff/pending` is empty.

## RTL freeze

The RTL was frozen at commit 3e413a1 and changed after that for the number review (cases R3-1 to R3-3 in
[doc/design_review.rst](doc/design_review.rst)): the lane's `round_even` port and input clamp (8239327), the top's
pass 1 rounding, DARK bit, PIXEL_CEILING and CLAMPED_PIXELS (f59a897), and a simulation-only change to the filter's
lane-agreement assertion after a gate-level failure from a random start (e698a7b). The RTL is frozen again at commit
e698a7b, the last change to `rtl/`; release 1.1 changed no RTL, since every new test passed on it. From here on an
RTL change needs a reason from a report, a review or a failing test. The outline is 2:1 at 461.208 × 230.604 µm
(lane 61.848 × 112.320 µm, filter 97.944 × 112.320 µm, 10 µm channels). It is a locked goal of each level and a
fixed figure in each level's layout settings.

## Targets and results

Figures name the run that gave them: `runs/runs.csv` rows (layout), testbench runs, or sign-off runs (`signoff run
signoff/LEVEL.toml`, records in `runs/`). The final runs are lane-12 (flow at commit 64a3d20), filter-11 (built from
f68dedd, rebuilt byte for byte since) and top-32 (flow at commit 4bc3e23). The figures below are from the whole
sign-off of lane-12 and filter-11, the whole sign-off of top-31 (the same layout as top-32 up to the ECO's repair of
the nets behind `test_mode`) with `--only` runs on top-32 for the groups that the repair can move, and the project's
own checks on the final layouts; the release run repeated all of them from a clean checkout of a967925 with the
same figures, including the top's whole sign-off on top-32 (setup +14.4 ps, hold +4.2 ps, IR 2.30%). The layout flow
extracts with sign-off's own settings, so the flow's, sign-off's and the flat checks' parasitics are one extraction
(`runs/extraction.rst`). Layout figures are at SS with 5% OCV and the specification's uncertainty on extracted
parasitics unless the row says otherwise. The store and coefficient macros have typical views only, so every figure
that rests on them is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile rate | at most 18,000 cycles a tile | 16,050 cycles (142 projections/s at 1.1 GHz) | top bench `+test=workload`, `FIGURE tile_cycles`, in the bench check of top-31's sign-off run |
| Core clock | 909 ps at SS, 0.63 V, 100 C | setup slack lane +18.9 ps, filter +17.3 ps, top +14.4 ps (sign-off); +19.4 ps flat across both levels | sign-off on lane-12, filter-11, top-32; `make checks` on them |
| Hold, SS and FF | no negative slack | lane +6.2 ps, filter +10.3 ps, top +4.2 ps (sign-off); +3.9 ps flat | as above |
| Insertion delay | at most 595 ps | 461.4 to 526.2 ps at SS at every sink of both levels, all seven windows of the plan's clock budget met | `make checks` (flat insertion) and `make clock-table` on top-32 |
| Skew through both levels | at most 100 ps | 64.8 ps at SS over all 22,722 sinks | as above |
| Store clock lead (DR-12) | 35 to 50 ps per pair | 40.2 to 46.1 ps | `make check-store-lead` on top-32 |
| Hold buffers | under 10% of cell area | lane 0.72%, filter 4.75%, top 7.89% | lane-12, filter-11, top-32 |
| SLVT share | at most 32% of cells | lane 7.98%, filter 7.09%, top 2.46% | lane-12, filter-11, top-32 |
| Utilization | A 55%, B 52% | A 55.43%, B 52.42% | lane-12, filter-11 |
| Channels between partitions | at most 12 µm | 10.008 µm | `make check-utilization-uakari_pre` on top-32 |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | top 2.30%, lane 0.47%, filter 0.32% | sign-off on top-32, lane-12, filter-11 |
| FFT width | 14 to 18 bits | 14 (21,899 synthesized lane cells against an estimate of 21,000) | `runs/fft_width.rst`, `runs/closure_r3.rst` |
| Accuracy against floating point | stated in the specification | at most 13 LSB rms for tiles with s_2 of 5 or less over tables from 5 to 50 mm (textured tile 3.40 LSB rms); DARK flags the rest | `python3 -m model.accuracy ladder` and `distance`, [doc/accuracy.rst](doc/accuracy.rst) |

Placed cells: top 35,926, lane 22,969, filter 14,115 (unique 73,010; 141,917 with four lanes), against the plan's
estimates of 11,000, 21,000 and 22,000. Power at sign-off's activity: 253.1 mW for the engine, of which each lane
19.8 mW and the filter 37.1 mW.

## What passes and what is open

- Sign-off: in the release run `fft_lane` (lane-12), `paganin_filter` (filter-11) and `uakari_pre` (top-32) each
  give SIGNOFF PASS with the release bars: setup +18.9, +17.3 and +14.4 ps, hold +6.2, +10.3 and +4.2 ps, IR
  0.47%, 0.32% and 2.30%, DRC 0 and LVS passing on the new merged GDS (`runs/release_1_1.rst`). A whole run of
  top-31 had failed `electrical` on the slew of the nets behind `test_mode` (0.43 ns against 0.32 ns); the ECO now
  repairs those nets with the case analysis lifted.
- Store read path: each pair's read registers and bank multiplexers are held in the south part of their channel
  (at most 44.8 µm from their `rd_out` pins, against 319.1 µm in top-30), routes are 10.6% shorter, buffers 35.2%
  of the top's cell area against 37.6%, and M6 keeps its twentieth over the store with no gcell edge over
  (`runs/store_read_path.rst`). The hold-buffer share did not fall (7.89% against 7.81%).
- Lane outputs: the two timers read an output's reference register from opposite sides of its clock arrival; the
  lane's ECO now moves each output delay by the measured offset, so its 5 ps margins hold as sign-off reads them
  (output hold +0.06 -> +6.21 ps, `runs/lane_port_hold.rst`).
- Clocks: `pclk` insertion at SS is 57.9 to 59.7 ps in the flow's report (95.6 to 103.8 ps in top-30), since every
  `pclk` register above the south strip goes back into it before the trees are built. The engine Liberty's clock
  figures are explained against the flat table, and the read-back compares them (`runs/handoff.rst`,
  [doc/integration.rst](doc/integration.rst)).
- GDS: every cell is defined once in the merged file; `make check-gds-LEVEL` compares each cell with its sources
  (`runs/gds_merge.rst`).
- Function: all three benches pass in the simulator and under sign-off's `design`, `bench` and `gatesim` checks.
  The top bench aims a W1C of every STATUS bit and a CLAMPED_PIXELS write at the exact core edge of the event,
  runs CLAMPED_PIXELS through both resets and DARK tiles under stalls (`runs/bench_r4.rst`); the two collision runs
  read the register file through the hierarchy, so they run in `make sim-collisions-uakari_pre` and in CI, not in
  sign-off's bench. Coverage and mutants pass; the top mutants 0, 97, 101 and 102 and the lane mutant 102 survive,
  with the arguments in `runs/top_signoff.rst` and `runs/partition_signoff.rst`; the k-induction proof `make
  proof-pass4-position` shows that mutant 0's condition never arises.
- The project's own checks on the final layouts (`make checks`, 16 passed): flat timing across both levels with
  every lane placement (setup +19.4 ps, hold +3.9 ps), the flat insertion and skew table with all seven budget
  windows met, the store clock lead, the merged GDS, and the SLVT, hold-buffer, utilization and channel checks; the
  floorplan and scan rules at every level on the final DEFs; the scan flush through every chain and the four-state
  X check after reset. The SDC sets no clock-path slew limit, so the clock-slew check has nothing to measure. Each
  check was seen to fail on a bad input (`make checks-selftest`, `make check-floorplan-selftest`, and for
  `gds_cells` in `runs/gds_merge.rst`).
- `make ci` passed from a clean clone of a967925 with an empty HOME: 18 steps, 0 failed, in 24 minutes with 4
  threads beside the release run. The top's collision runs took 470 s of it, mostly the simulator's build, so CI
  now runs past its aim of 20 minutes.
- Hand-off: `make handoff` writes GDS, LEF, Liberty, netlists, SPEF and SDC of every level with a manifest, and
  reads the engine's LEF and Liberty back as a chip would (`runs/handoff.rst`, [doc/integration.rst](doc/integration.rst)).
- Open: nothing in `signoff/pending`. The store and coefficient macros have typical-only views, so the paths and
  the power that rest on them are estimates. The lane's port registers come 215.8 ps after its clock port, 0.8 ps
  inside the plan's window, and the store clock pins end at 474.9 ps against a window that closes at 475 ps. The
  write data registers are left free and a tenth of them lie more than 73 µm from their write pins. The ECO's own
  routes may use the tracks kept back. Placement moves with small changes of its inputs (hold buffers 5.5% to 7.9%
  between two trials). The accuracy guarantee does not cover tables under 2 mm (the disk tile is 33.73 LSB rms at
  1 mm). The collision tests leave out SHIFT_SAT, which no input sets.

## Using the repository

The required tools are the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and OpenSTA, KLayout, and
Python 3.11 with numpy and pytest. The test command is

    make ci

which `.ci/run` calls. It runs the model's tests, sign-off's lock, design, bench, coverage and mutant checks of each
level, the top's collision runs, the lane and the filter through placement with the lane's equivalence proof, the
floorplan rules on both placed partitions and their failure demonstrations, the own checks' failure demonstrations,
the proof of the sequencer's pass 4 position bound and sign-off's early check of every level, and for release 1.2
sign-off's lock, design and bench checks and the collision runs on the patched copy. Its steps run side by side,
`CI_JOBS` (2) at a time with `THREADS` threads each, and each step's log is kept in `build/ci`. From a clean clone
of 477c8e7 with `THREADS=3` it took 15 minutes (900 s) on the shared machine, where the copy's bench and collision
runs failed on the patched RTL. `make signoff` builds every level to GDS with the partitions' views, runs the whole
sign-off, partitions first (`SIGNOFF_FLAGS=--release` applies the release bars), and then the project's own checks
on the final layouts (floorplan and scan rules, scan flush, four-state X check, flat timing, insertion and skew,
store lead, SLVT, hold buffers, utilization and channels, clock slew, merged GDS), the flat ones again on sign-off's
own files; its last line counts the steps that passed and failed. After it, `make handoff` writes the hand-off views
to `build/handoff`, and `make clock-table` and `make clock-budget` the integration notes' clock tables. `make help`
lists the other targets.

Release 1.2 adds the CONTRAST flag as an ECO on release 1.1, whose `rtl/`, `tb/` and `designs/` stay as they are.
`make contrast-src` copies `rtl/`, `tb/` and the top's description to `build/uakari_pre_contrast/src` and applies
`eco/contrast/rtl.patch` and `eco/contrast/bench.patch` there. `make synth-uakari_pre_contrast`,
`bench-uakari_pre_contrast`, `sim-uakari_pre_contrast` and `sim-collisions-uakari_pre_contrast` work on the copy as
the top's own targets do, with the sign-off configuration `signoff/uakari_pre_contrast.toml`.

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
