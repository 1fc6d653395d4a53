# Uakari-PRE

Uakari-PRE is a Paganin single-distance phase retrieval engine for a synchrotron microtomography camera processor,
taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.1 GHz. It takes padded 128 × 128 tiles of normalized
transmission on a 64-bit AXI4-Stream, runs a 2-D FFT, the Lorentzian low-pass 1/(1 + zδ|k|²/μ), an inverse 2-D FFT
and −ln in four passes over a tile store, and returns the 96 × 96 phase map. The top (`uakari_pre`: tile store of
sixteen 256x128 SRAMs, pass sequencer, stream stages, APB registers) holds four hardened FFT lanes (`fft_lane`) and
one hardened filter (`paganin_filter`). The plan and the specification are in [doc/spec.rst](doc/spec.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed top of release 1.2](doc/images/uakari_pre_contrast_routed.png)

**Release 1.2 is release 1.1 with the CONTRAST flag, added as a functional ECO on release 1.1's routed top.** STATUS[6]
CONTRAST tells the host that a tile broke the contrast condition of the specification's accuracy guarantee (m = 0
or P > 18·m), and CTRL[4] IRQ_CONTRAST_EN adds it to `irq`. Release 1.1's `rtl/`, benches and flow scripts stay as
they are, so `make` still rebuilds its three levels byte for byte; the RTL and bench changes are patches in
`eco/contrast/`, and the ECO is a scripted stage on release 1.1's final top database (`runs/contrast_eco.rst`).
The lanes and the filter do not change. The ECO'd top passes sign-off's timing, layout, equivalence and bench checks (setup
+10.4 ps, hold +5.1 ps, DRC and LVS clean, equivalent to the resynthesized patched RTL) with two items open in
`signoff/pending`: its store clock pins end at 475.4 ps against the plan's window of 450 to 475 ps, and its
`record` check, whose missing figures were recorded after the release run. Release 1.1 is commit a967925
(`runs/release_1_1.rst`) and release 1.0 commit 83b5ea5 (`runs/release.rst`); both stay buildable from their commits.

## RTL freeze

The RTL was frozen at commit 3e413a1 and changed after that for the number review (cases R3-1 to R3-3 in
[doc/design_review.rst](doc/design_review.rst)): the lane's `round_even` port and input clamp (8239327), the top's
pass 1 rounding, DARK bit, PIXEL_CEILING and CLAMPED_PIXELS (f59a897), and a simulation-only change to the filter's
lane-agreement assertion after a gate-level failure from a random start (e698a7b). The RTL is frozen again at commit
e698a7b, the last change to `rtl/`; release 1.1 changed no RTL, since every new test passed on it. From here on an
RTL change needs a reason from a report, a review or a failing test. Release 1.2 changes no file in `rtl/`: its
RTL change is the patch `eco/contrast/rtl.patch`. The outline is 2:1 at 461.208 × 230.604 µm
(lane 61.848 × 112.320 µm, filter 97.944 × 112.320 µm, 10 µm channels). It is a locked goal of each level and a
fixed figure in each level's layout settings.

## Targets and results

Figures name the run that gave them: `runs/runs.csv` rows (layout), testbench runs, or sign-off runs (`signoff run
signoff/NAME.toml`, records in `runs/`). The final layouts are lane-12 (flow at commit 64a3d20), filter-11 (built
from f68dedd, rebuilt byte for byte since), top-32 (release 1.1's top, flow at commit 4bc3e23) and contrast-12, the
ECO'd top of release 1.2 (ECO scripts at commit bf094ab, bench patch at c4cda97). The figures of the ECO'd top are
from its whole sign-off (`make signoff-uakari_pre_contrast`) and the project's own checks on it (`make
checks-uakari_pre_contrast`), those of the partitions from their whole sign-off; `runs/release_1_2.rst` gives the
release run that repeated them all from a clean checkout. The layout flow extracts with sign-off's own settings, so
the flow's, sign-off's and the flat checks' parasitics are one extraction (`runs/extraction.rst`). Layout figures
are at SS with 5% OCV and the specification's uncertainty on extracted parasitics unless the row says otherwise.
The store and coefficient macros have typical views only, so every figure that rests on them is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile rate | at most 18,000 cycles a tile | 16,050 cycles (142 projections/s at 1.1 GHz) | top bench `+test=workload`, `FIGURE tile_cycles`, in the bench check of the ECO'd top's sign-off |
| Core clock | 909 ps at SS, 0.63 V, 100 C | setup slack lane +18.9 ps, filter +17.3 ps, top +10.4 ps (sign-off; release 1.1's top +14.4 ps); +10.4 ps flat across both levels | sign-off on lane-12, filter-11, contrast-12; `make checks-uakari_pre_contrast` |
| Hold, SS and FF | no negative slack | lane +6.2 ps, filter +10.3 ps, top +5.1 ps (sign-off; release 1.1's top +4.2 ps); +5.1 ps flat | as above |
| Insertion delay | at most 595 ps | 463.9 to 529.2 ps at SS at every sink of both levels; six of the plan's seven budget windows met, the store clock pins end at 475.4 ps against 475 ps | `make checks-uakari_pre_contrast` (flat insertion) on contrast-12 |
| Skew through both levels | at most 100 ps | 65.3 ps at SS over all 22,913 sinks | as above |
| Store clock lead (DR-12) | 35 to 50 ps per pair | 40.2 to 46.1 ps | `make check-store-lead` on contrast-12 |
| Hold buffers | under 10% of cell area | lane 0.72%, filter 4.75%, top 8.14% (release 1.1: 7.89%) | lane-12, filter-11, contrast-12 |
| SLVT share | at most 32% of cells | lane 7.98%, filter 7.09%, top 2.44% | lane-12, filter-11, contrast-12 |
| Utilization | A 55%, B 52% | A 55.43%, B 52.42% | lane-12, filter-11 |
| Channels between partitions | at most 12 µm | 10.008 µm | `make check-utilization-uakari_pre` on contrast-12 |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | top 2.30% (VSS; VDD 2.01%), lane 0.47%, filter 0.32% | sign-off on contrast-12, lane-12, filter-11 |
| FFT width | 14 to 18 bits | 14 (21,899 synthesized lane cells against an estimate of 21,000) | `runs/fft_width.rst`, `runs/closure_r3.rst` |
| Accuracy against floating point | stated in the specification | at most 13 LSB rms from 5 mm and 25 LSB rms from 2 mm for tiles that meet the three conditions; every run above its band has DARK, CONTRAST or a clamped pixel except a tile with a margin pixel of exactly 18·m (a miss of the flag, 15.79 LSB rms at 5 mm) | `python3 -m model.accuracy ladder`, `distance` and `hot`, [doc/accuracy.rst](doc/accuracy.rst) |

Placed cells: top 37,460 (release 1.1: 35,926), lane 22,969, filter 14,115. The ECO added 1,554 cells (936 of the
patch, the rest repair and hold buffers) and removed 20. Power at sign-off's activity: 253.5 mW for the engine,
of which each lane 19.8 mW and the filter 37.1 mW.

## What passes and what is open

- Sign-off, release 1.2: the release run from a clean checkout of bf094ab (`runs/release_1_2.rst`) rebuilt
  lane-12, filter-11 and top-32 the same byte for byte as release 1.1's own release run, and contrast-12 the same as
  the working layout. `fft_lane`, `paganin_filter` and release 1.1's `uakari_pre` gave SIGNOFF PASS with the release
  bars. The ECO'd top passed 30 checks (setup +10.4 ps, hold +5.1 ps, IR 2.30%, DRC and LVS clean, frozen, equiv,
  rtl, bench, coverage, mutants, gatesim and goals) and failed `record`, since five of its figures had not been
  recorded; they were recorded after the run, and the row stays in `signoff/pending` until a whole run compares
  them. Its own checks ran by hand in the same checkout while its sign-off ran, and `make signoff` was stopped after
  that sign-off, so the run's count line was not written. The ECO'd top is therefore not fully signed off: two rows
  stand in `signoff/pending`.
- The ECO (`runs/contrast_eco.rst`): synthesis of the patched copy, the fan-in cones of the 191 new and 3 changed
  registers (745 gates) taken into release 1.1's routed top, 20 dead cells swept, the new cells spread by the global
  placer with every start cell locked (median 8.9 µm from their farthest fan-in driver, at most 142.6 µm), the new
  flops on the nearest register leaves and an existing `clk` scan chain, incremental routes kept off the clock trunk,
  and one repair round of release 1.1's classes of fix without the clock pad trims. Its goals hold: 1,554 cells
  added (goal 1,872), 20 removed (60), no start cell moved but the two that the repair resized, 2,492 nets routed
  again (3,744). Sign-off's `frozen` check keeps ports, pins, pin order, outline, placement and clock tree, and
  `equiv` and `rtl` prove the ECO'd netlist equal to the resynthesized patched RTL.
- Function of the flag (`runs/bench_contrast.rst`): the bench patch checks CONTRAST at P = 18m + 1 and 18m, m = 0, a
  darkest pixel in the margin, the ceiling's effect on P and m, a W1C and a CTRL write on the exact edge that sets
  it, `irq`, both resets in mid-tile with an access right after each, and stalls. It found the first RTL patch's
  fault (only the last four rows counted). Coverage 99.4% of lines, mutants 29 of 30 caught on the patched copy; the
  one new-logic survivor got a test that kills it, and the other survivors are release 1.1's four.
- Release 1.1's levels: lane-12 and filter-11 are the partitions of both releases; top-32 stays release 1.1's top.
  Their records are `runs/store_read_path.rst`, `runs/lane_port_hold.rst`, `runs/gds_merge.rst`,
  `runs/bench_r4.rst` and `runs/release_1_1.rst`.
- The project's own checks run on both tops in `make signoff`: flat timing across both levels, flat insertion and
  skew with the seven budget windows, store lead, merged GDS, SLVT, hold buffers, utilization and channels, clock
  slew, floorplan and scan rules, the scan flush through every chain and the four-state X check after reset. Each
  check was seen to fail on a bad input (`make checks-selftest`, `make check-floorplan-selftest`).
- CI: `make ci` (through `.ci/run`, `THREADS=4 CI_JOBS=2`) passed from a clean clone of 1aac366 with an empty HOME:
  21 steps, 0 failed, in 920 s (15.3 minutes) beside the release run, within its aim of 20 minutes. Release 1.1's
  CI took 24 minutes serially; the steps now run two at a time, longest first, and the simulator builds the bench
  model in small pieces at -O1, which took the top's collision build from 464 s to 116 s.
- Hand-off: `make handoff` writes the engine's views from the ECO'd top and the partitions' from their own layouts,
  with a manifest that names each level's database, and reads the engine's LEF and Liberty back;
  `make handoff HANDOFF_TOP=release_1_1` writes release 1.1's ([doc/integration.rst](doc/integration.rst)).
- Open: the ECO'd top's store clock pins end at 475.4 ps against the plan's window of 450 to 475 ps, in
  `signoff/pending`. The ECO's wires keep off four tracks beside the clock trunk and the layers over and under it,
  which brought the trunk's coupling back to release 1.1's, but their crossings and runs two layers down still add
  about 1.2 fF to the riser and to its west branch (release 1.1 ended at 474.9 ps). The store and coefficient macros
  have typical-only views, so the paths and the power that rest on them are estimates. The accuracy runs show one
  miss of the flag: a pixel of exactly 18·m in the margin of textured/32 takes it to 15.79 LSB rms at 5 mm with
  every flag clear ([doc/accuracy.rst](doc/accuracy.rst)). The disk and half-dark tiles, whose contrast the
  guarantee was measured on, lie 7 LSB of P past 18·m and set CONTRAST. The write data registers are left free,
  placement moves with small changes of its inputs, and the collision tests leave out SHIFT_SAT, which no input sets.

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
of 1aac366 it took 920 s, all 21 steps passing.
`make signoff` builds every level to GDS with the partitions' views, then release 1.2's ECO on release 1.1's top,
runs the whole sign-off of all four configurations, partitions first (`SIGNOFF_FLAGS=--release` applies the release
bars), and then the project's own checks on both tops (floorplan and scan rules, scan flush, four-state X check,
flat timing, insertion and skew, store lead, SLVT, hold buffers, utilization and channels, clock slew, merged GDS),
the flat ones again on sign-off's own files; its last line counts the steps that passed and failed. After it, `make
handoff` writes the hand-off views to `build/handoff`, and `make clock-table` and `make clock-budget` the
integration notes' clock tables. `make help` lists the other targets.

Release 1.2 adds the CONTRAST flag as an ECO on release 1.1, whose `rtl/`, `tb/` and `designs/` stay as they are.
`make contrast-src` copies `rtl/`, `tb/` and the top's description to `build/uakari_pre_contrast/src` and applies
`eco/contrast/rtl.patch` and `eco/contrast/bench.patch` there. `make synth-uakari_pre_contrast`,
`bench-uakari_pre_contrast`, `sim-uakari_pre_contrast` and `sim-collisions-uakari_pre_contrast` work on the copy as
the top's own targets do, with the sign-off configuration `signoff/uakari_pre_contrast.toml`. `make
route-uakari_pre_contrast` runs the ECO on release 1.1's routed top (`eco/contrast/layout.mk`), and
`signoff-uakari_pre_contrast`, `checks-uakari_pre_contrast` and the other targets of `CONTRAST_STEPS` judge it.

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
