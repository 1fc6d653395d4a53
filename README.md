# Uakari-PRE

Uakari-PRE is a Paganin single-distance phase retrieval engine for a synchrotron microtomography camera processor,
taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.1 GHz. It takes padded 128 × 128 tiles of normalized
transmission on a 64-bit AXI4-Stream, runs a 2-D FFT, the Lorentzian low-pass 1/(1 + zδ|k|²/μ), an inverse 2-D FFT
and −ln in four passes over a tile store, and returns the 96 × 96 phase map. The top (`uakari_pre`: tile store of
sixteen 256x128 SRAMs, pass sequencer, stream stages, APB registers) holds four hardened FFT lanes (`fft_lane`) and
one hardened filter (`paganin_filter`). The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
[doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst).

![Routed top of release 1.2.1](doc/images/uakari_pre_contrast_routed.png)

The current release is 1.2.1: release 1.1's lanes and filter, and release 1.1's routed top with the CONTRAST flag
(STATUS[6], CTRL[4]) added by a functional ECO (`eco/contrast/`, `runs/contrast_eco.rst`). `rtl/`, `tb/` and
`designs/` stay release 1.1's; the RTL and bench changes are patches that make applies to a copy.

## Targets and results

The final layouts are lane-12 (flow at 64a3d20), filter-11 (built from f68dedd), top-32 (release 1.1's top, flow at
4bc3e23) and contrast-13 (the ECO'd top, ECO at 7a51e18), rows of `runs/runs.csv`. Every figure below was given
again by the release run of `runs/release_1_2_1.rst` (sign-off and the own checks). Layout figures are at SS with 5%
OCV on sign-off's extraction; figures that rest on the store and coefficient macros, which have typical views only,
are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile rate | at most 18,000 cycles a tile | 16,050 cycles (142 projections/s at 1.1 GHz) | top bench `+test=workload`, `FIGURE tile_cycles`, in the ECO'd top's sign-off |
| Core clock | 909 ps at SS, 0.63 V, 100 C | setup slack lane +18.9 ps, filter +17.3 ps, top +10.5 ps (release 1.1's top +14.4 ps); +10.5 ps flat across both levels | sign-off on lane-12, filter-11, contrast-13; `make checks-uakari_pre_contrast` |
| Hold, SS and FF | no negative slack | lane +6.2 ps, filter +10.3 ps, top +5.1 ps (release 1.1's top +4.2 ps); +5.1 ps flat | as above |
| Insertion delay | at most 595 ps | 463.9 to 529.3 ps at every sink of both levels; all seven budget windows of the plan met (store clock pins 463.9 to 473.8 ps against 450 to 475 ps) | flat insertion check on contrast-13 |
| Skew through both levels | at most 100 ps | 65.4 ps over all 22,913 sinks | as above |
| Store clock lead (DR-12) | 35 to 50 ps per pair | 40.2 to 48.1 ps | `make check-store-lead` on contrast-13 |
| Hold buffers | under 10% of cell area | lane 0.72%, filter 4.75%, top 8.14% (release 1.1: 7.89%) | lane-12, filter-11, contrast-13 |
| SLVT share | at most 32% of cells | lane 7.98%, filter 7.09%, top 2.44% | lane-12, filter-11, contrast-13 |
| Utilization | A 55%, B 52% | A 55.43%, B 52.42% | lane-12, filter-11 |
| Channels between partitions | at most 12 µm | 10.008 µm | `make check-utilization-uakari_pre` on contrast-13 |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | top 2.30% (VSS; VDD 2.01%), lane 0.47%, filter 0.32% | sign-off on contrast-13, lane-12, filter-11 |
| FFT width | 14 to 18 bits | 14 (21,899 synthesized lane cells against an estimate of 21,000) | `runs/fft_width.rst`, `runs/closure_r3.rst` |
| Accuracy against floating point | stated in the specification | at most 13 LSB rms from 5 mm and 25 LSB rms from 2 mm for tiles that meet the three conditions; every run above its band has DARK, CONTRAST or a clamped pixel except a tile with a margin pixel of exactly 18·m (a miss of the flag, 15.79 LSB rms at 5 mm) | `python3 -m model.accuracy ladder`, `distance` and `hot`, [doc/accuracy.rst](doc/accuracy.rst) |

Placed cells: top 37,460 (release 1.1: 35,926), lane 22,969, filter 14,115. Power at sign-off's activity: 253.5 mW
for the engine, of which each lane 19.8 mW and the filter 37.1 mW. The ECO added 1,554 cells and removed 20, moved
no start cell but the two its repair resized, and routed 2,492 nets again, within its goals.

## What passes and what is open

- Sign-off, release 1.2.1: from a clean checkout of a37b918 beside the locked limits, with an empty HOME,
  `make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release` ran to its end in 128 minutes: 20 passed, 0 failed.
  SIGNOFF PASS for `fft_lane` (29 checks), `paganin_filter` (29), release 1.1's `uakari_pre` (30) and the ECO'd
  `uakari_pre_contrast` (31, frozen, equiv, rtl, goals and record among them), every own check passing on both tops,
  and every layout the same byte for byte as the working build (`runs/release_1_2_1.rst`). `signoff/pending` is
  empty.
- The own checks (flat timing, insertion and budget windows, store lead, GDS merge, SLVT, hold buffers, utilization,
  floorplan and scan rules, scan flush, X check after reset) run on both tops inside `make signoff`; each was seen to
  fail on a bad input (`make checks-selftest`, `make check-floorplan-selftest`).
- CI: `make ci` through `.ci/run` (`THREADS=4 CI_JOBS=2`) passed from a clean clone of a37b918 with an empty HOME:
  21 steps, 0 failed, in 788 s (13.1 minutes) beside the release run, within its aim of 20 minutes.
- Open: the store and coefficient macros have typical-only views, so the paths and power that rest on them are
  estimates. The accuracy flag misses a margin pixel of exactly 18·m ([doc/accuracy.rst](doc/accuracy.rst)). The
  ECO's wires still run under the clock riser and its west branch (about 20 µm each on M2 to M4,
  `runs/contrast_trunk_neighbours.rst`); the store window is met by trimming pair 7's store clock chain instead, which
  leaves pair 7's lead at 48.1 ps of its 50. The write data registers are left free, placement moves with small
  changes of its inputs, and the collision tests leave out SHIFT_SAT, which no input sets.

## Releases

| Release | Commit | What changed | Record |
|---|---|---|---|
| 1.0 | 83b5ea5 | first release: lane-11, filter-11, top-30 | `runs/release.rst` |
| 1.1 | a967925 | store read registers placed by pair, lane output budgets, clock views checked against flat timing, GDS merge; lane-12, top-32 | `runs/release_1_1.rst` |
| 1.2 | bf094ab | CONTRAST flag as a functional ECO on top-32 (contrast-12); store clock pins 0.4 ps past their window and the record row left open | `runs/release_1_2.rst` |
| 1.2.1 | a37b918 | pair 7's store clock chain trimmed (contrast-13, every window met), a strict goal on moved cells, the ECO'd top recorded by a whole run, hand-off tables from contrast-13, make judges inputs by content | `runs/release_1_2_1.rst` |

The RTL has been frozen at e698a7b since release 1.0's number review; release 1.2's RTL change is
`eco/contrast/rtl.patch`. Every release stays buildable from its commit.

## Using the repository

Required tools: the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and OpenSTA, KLayout, and
Python 3.11 with numpy and pytest. The test command is

    make ci

which `.ci/run` calls: model tests, sign-off's bench-side checks of each level and of the patched copy, collision
runs, the partitions through placement, the lane's equivalence, the failure demonstrations of the own checks, the
pass 4 proof and sign-off's early checks, two steps at a time, each log in `build/ci`.

`make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release` builds every level to GDS, then the ECO on release
1.1's top, runs the whole sign-off of all four configurations and every own check on both tops, and ends with a
count of the steps that passed and failed. Make redoes a stage when the content of an input changes, not its date.
`make handoff` then writes the hand-off views and tables to `build/handoff`, and `scripts/handoff/splice_tables.py`
puts the tables into the integration notes. `make contrast-src` makes the patched copy, `make
route-uakari_pre_contrast` the ECO; `make help` lists the rest.

| Folder | Contents |
|---|---|
| `rtl/`, `designs/` | RTL by level and the design descriptions that sign-off reads |
| `model/`, `tests/cases/` | bit-exact reference model, floating-point reference, generated test cases |
| `tb/` | testbenches |
| `constraints/` | SDC of each level in `func` and `shift` mode |
| `flow/`, `eco/` | layout scripts by level and stage; the CONTRAST ECO |
| `scripts/`, `tests/scan/` | the project's own checks, the hand-off |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | table of layout runs and records of the runs that decided something |
| `doc/` | specification, interfaces, integration notes, accuracy and the review table |
