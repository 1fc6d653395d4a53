# Uakari-PRE

Uakari-PRE is a Paganin single-distance phase retrieval engine for a synchrotron microtomography camera processor,
taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.1 GHz. It takes padded 128 × 128 tiles of normalized
transmission on a 64-bit AXI4-Stream, runs a 2-D FFT, the Lorentzian low-pass 1/(1 + zδ|k|²/μ), an inverse 2-D FFT
and −ln in four passes over a tile store, and returns the 96 × 96 phase map. The top (`uakari_pre`: tile store of
sixteen 256x128 SRAMs, pass sequencer, stream stages, APB registers) holds four hardened FFT lanes (`fft_lane`) and
one hardened filter (`paganin_filter`). The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
[doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst).

![Routed top of release 1.4](doc/images/uakari_pre_clamped_routed.png)

Release 1.4, whose release run is still open (see below), brings STATUS[7] CLAMPED and CTRL[5] IRQ_CLAMPED_EN, made as a metal-only change on release
1.3's routed top (top-44) from 18 of its spare cells (`runs/eco_clamped.rst`). Every cell of every level keeps its
master and place, so only the top's metal and via layers differ from release 1.3, whose sources stay in `rtl/` and
`tb/`; the change's RTL and bench are patches in `eco/clamped/` that make applies to a copy.

## Targets and results

The final layouts are lane-13, filter-12 and top-44 (release 1.3, built from commit c6af754) and clamped-7, the
ECO'd top of release 1.4, rows of `runs/runs.csv`. The top's figures below are clamped-7's where the change moved
them and top-44's otherwise, as the row says. Layout figures are at SS with 5% OCV on sign-off's extraction unless a
row says otherwise; figures that rest on the store and coefficient macros, which have typical views only, are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile rate | at most 18,000 cycles a tile | 16,050 cycles (142 projections/s at 1.1 GHz) | top bench `+test=workload`, `FIGURE tile_cycles`, in the top's sign-off |
| Core clock | 909 ps at SS, 0.63 V, 100 C | setup slack lane +18.9 ps, filter +11.1 ps, top +33.4 ps, ECO'd top +33.0 ps; +37.5 ps flat across both levels on the ECO'd top | sign-off on lane-13, filter-12, top-44, clamped-7; `make check-flat-timing` |
| Hold, SS and FF | no negative slack | lane +6.5 ps, filter +10.0 ps, top +8.7 ps, ECO'd top +8.7 ps; +4.6 ps flat | as above |
| New paths of the ECO | no negative slack, with no new cells | at least +90.9 ps of setup at SS and +34.9 ps of hold at FF, in both modes | `make check-eco-uakari_pre_clamped` |
| Insertion delay | at most 595 ps | 468.2 to 526.1 ps at every flop and macro clock pin of both levels (ECO'd top: 468.8 to 526.9 ps, the two new flops included); all seven budget windows of the plan met on both tops; the 12 lock-up latches, reported apart, open at 522.5 to 569.9 ps | flat insertion check on top-44 and clamped-7 |
| Skew through both levels | at most 100 ps | 57.9 ps over every flop and macro clock pin (ECO'd top 58.1 ps); each lock-up latch opens 34.5 to 57.7 ps after its launching flop, on the falling edge; sign-off's `clock_skew_ns` counts the latches and reads 97.8 ps | as above; `runs/lockup_latches.rst` |
| Store clock lead (DR-12) | 35 to 50 ps per pair | 37.3 to 43.5 ps | `make check-store-lead` |
| Clock-path slew | at most 60 ps at every tree pin (specification's clocking section) | top 54.3 ps at SS, lane 46.7 ps, filter 44.3 ps | `make check-clock-slew` |
| Hold buffers | under 10% of cell area (top 4% from release 1.3) | lane 0.81%, filter 4.64%, top 0.73% | `make check-hold-LEVEL` |
| SLVT share | at most 32% of cells | lane 12.33%, filter 7.92%, top 2.82% | `make check-slvt-LEVEL` |
| Utilization | A 55%, B 52% | A 55.76%, B 52.52% | `make check-utilization-LEVEL` |
| Channels between partitions | at most 12 µm | 10.008 µm | `make check-utilization-uakari_pre` |
| Spare cells | a group within about 60 µm of every top register, 1 to 2% of the top's cell area | top-44: 31 groups, 72.3 µm² (1.83%), farthest register 41.7 µm; ECO'd top: 18 cells of 2 groups in use, 29 complete and unused, 608 registers farther than 60 µm from one (91.0 µm at most), listed in `signoff/pending` | `make check-spares-uakari_pre` |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | top 2.26% (ECO'd top 2.26%), lane 0.47%, filter 0.32% | sign-off |
| FFT width | 14 to 18 bits | 14 (21,899 synthesized lane cells against an estimate of 21,000) | `runs/fft_width.rst`, `runs/closure_r3.rst` |
| Accuracy against floating point | stated in the specification | at most 216 LSB rms from 5 mm and 368 LSB rms from 2 mm for tiles that meet the three conditions, measured down to the DARK limit and set by tiles with broad dark areas (textured tiles at most 19.50 and 26.30); every run above its band has DARK, CONTRAST or a clamped pixel | `python3 -m model.dark_limit`, `python3 -m model.accuracy ladder`, `distance` and `hot`, [doc/accuracy.rst](doc/accuracy.rst) |

Release 1.3's goals for the top, set before its first layout, against release 1.2.1's top (contrast-13): hold
buffers 8.14% -> 0.73% of cell area (at most 4.0%), buffers of every kind 34.83% -> 11.75% (at most 28%),
`cell_area_um2` 5,360.0 -> 3,961.1 µm² with the spares (at most 5,000), `power_mw` 253.5 -> 208.4 mW (at most 248),
sign-off slack +33.4 / +8.7 ps (at least +5.0 / +3.0). Placed cells: top 22,906 (release 1.2.1: 37,460), lane 23,191, filter 14,360.

Release 1.4's goals for the ECO'd top, written before its first trial (`runs/eco_clamped.rst`): no cell added,
removed, resized or moved (0 of each), and at most 50 nets routed again (44).

## What passes and what is open

- Sign-off: release 1.4 is not yet established by a release run. From a clean checkout of the candidate 83c1ebc
  beside the locked limits, with an empty HOME and an empty build folder,
  `make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for `fft_lane` (29 checks),
  `paganin_filter` (29) and `uakari_pre` (30, release 1.3's top, the ECO's start), but `uakari_pre_clamped` failed
  `size`, `equiv`, `gatesim` and `record` because nothing had built the patched copy's synthesis before its
  sign-off; c2d719e adds that prerequisite. The run ended in 155 minutes with "19 passed, 2 failed", the other failed step being
  the spare cover (`runs/release_1_4.rst`).
  Every final DEF and GDS of that run equals the working build's byte for byte. The whole `--record` run of the same
  ECO'd layout gave SIGNOFF PASS (30 checks, goals, frozen, equiv, rtl and gatesim among them): no cell added,
  removed, resized or moved, 44 nets routed again against a goal of 50, and the ECO'd netlist proved equal to the
  patched RTL. `points.py --check` compares the five changed and new registers with the patched synthesis on random
  assignments and is seen to fail on a wrong map. The release run at c2d719e is the next work.
- One miss stands in `signoff/pending`: after the change, 608 registers of the ECO'd top are more than 60 µm from a
  complete, unused spare group (91.0 µm at most), since the change used two band groups and each band group is the
  only one within reach of some registers. The three ways of choosing groups that were tried are in
  `runs/eco_clamped.rst`; the next full layout should give the band two groups in each place.
- The own checks (flat timing, insertion and budget windows with the lock-up latches apart, store lead, clock-path
  slew, GDS merge, SLVT, hold buffers, utilization, spare cells, floorplan and scan rules, scan flush through every
  level's routed netlist, X check after reset on the RTL and the routed top) run inside `make signoff` on release
  1.3's top and on the ECO'd top; each was seen to fail on a bad input (`make checks-selftest`,
  `make check-floorplan-selftest`, `make scan-demo`).
- The change's bench (`eco/clamped/bench.patch`, `runs/bench_clamped.rst`): 16 of 16 sign-off runs and 4 probe runs
  pass on the patched copy, lines 99.4%, mutants 29 of 30 with release 1.3's survivors 1, 97, 102 and 103. The draw
  holds no mutant in the new logic; two broken register files stand in for it.
- CI: `.ci/run` (`make ci`, `THREADS=4 CI_JOBS=2`), now with the patched copy's bench and collision runs, passed from
  a clean clone of the release commit 83c1ebc with an empty HOME and no other environment than PATH: 21 steps,
  0 failed, in 912 s (15.2 minutes, beside the release run), within its aim of 20 minutes.
- Open: eqcheck, run on the routed top as CI runs it on the lane, gives no answer on release 1.3's top or the ECO'd
  top (INCONCLUSIVE, in replace mode and in reset mode with both resets named); sign-off's `equiv` is the proof. The
  store and coefficient macros have typical-only views, so the paths and power that rest on them are estimates. The
  accuracy flag misses a margin pixel of exactly 18·m ([doc/accuracy.rst](doc/accuracy.rst)); CLAMPED shows such a
  pixel when PIXEL_CEILING is set below it. The lane data inputs of the filter read 5 to 7 ps worse inside the filter
  alone than flat at FF, past DR-14's 5 ps, from the trunk's OCV (`runs/clock_budget.rst`), and the lane's outputs
  keep the 4 fF load (-10.9 ps inside against flat at FF); a per-group load as the filter has is listed for the next
  full layout. The flow's hold report and sign-off differ because the flow's output budgets take the reference
  register's late arrival with a reconvergence credit (`runs/hold_flow_signoff.rst`); the next full layout should
  align them before hold repair. The write registers of the inner pairs are left free (two stand over 73 µm from
  their pins), and the collision tests leave out SHIFT_SAT, which no input sets.

## Releases

| Release | Commit | What changed | Record |
|---|---|---|---|
| 1.0 | 83b5ea5 | first release: lane-11, filter-11, top-30 | `runs/release.rst` |
| 1.1 | a967925 | store read registers placed by pair, lane output budgets, clock views checked against flat timing, GDS merge; lane-12, top-32 | `runs/release_1_1.rst` |
| 1.2 | bf094ab | CONTRAST flag as a functional ECO on top-32 (contrast-12); store clock pins 0.4 ps past their window and the record row left open | `runs/release_1_2.rst` |
| 1.2.1 | a37b918 | pair 7's store clock chain trimmed (contrast-13, every window met), a strict goal on moved cells, the ECO'd top recorded by a whole run, hand-off tables from contrast-13, make judges inputs by content | `runs/release_1_2_1.rst` |
| 1.3 | 7bac661 | CONTRAST in the RTL, the top laid out again (top-44): hold buffers, repeaters and power recovered, store macros behind clock gates of their own, scan chains by clock branch with lock-up latches, spare cells, clock-path slew at most 60 ps; filter-12 with its outputs loaded as in the top, lane-13 | `runs/release_1_3.rst` |
| 1.4 (candidate) | 83c1ebc, fixed in c2d719e | STATUS[7] CLAMPED and CTRL[5] IRQ_CLAMPED_EN as a metal-only change on top-44 from 18 spare cells (clamped-7); scan flush on every level's routed netlist, lock-up latches reported apart in the insertion table; the spare cells' cover after the change listed in pending | `runs/release_1_4.rst` |

Release 1.4's RTL is release 1.3's with `eco/clamped/rtl.patch`, applied by make to a copy. The RTL of release 1.3 is release 1.2's with the CONTRAST change (`eco/contrast/rtl.patch` of a37b918) and the
store macros' clock gates, whose reason is the power breakdown of `runs/recovery.rst`. Every release stays
buildable from its commit.

## Using the repository

Required tools: the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and OpenSTA, KLayout, and
Python 3.11 with numpy and pytest. The test command is

    make ci

which `.ci/run` calls: model tests, sign-off's bench-side checks of each level, collision runs, the partitions
through placement, the lane's equivalence, the failure demonstrations of the own checks, the pass 4 proof and
sign-off's early checks, two steps at a time, each log in `build/ci`.

`make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release` builds every level to GDS and the ECO'd top, runs the
whole sign-off of the three levels and the ECO'd top and every own check on both tops, and ends with a count of the
steps that passed and failed. Make redoes a stage when the content of an input changes, not its date. `make handoff` then writes the hand-off views and tables
to `build/handoff`, and `scripts/handoff/splice_tables.py` puts the tables into the integration notes. `make help`
lists the rest.

| Folder | Contents |
|---|---|
| `rtl/`, `designs/` | RTL by level and the design descriptions that sign-off reads |
| `model/`, `tests/cases/` | bit-exact reference model, floating-point reference, generated test cases |
| `tb/` | testbenches |
| `constraints/` | SDC of each level in `func` and `shift` mode |
| `flow/` | layout scripts by level and stage |
| `scripts/`, `tests/scan/` | the project's own checks, the recovery measurements, the hand-off |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | table of layout runs and records of the runs that decided something |
| `doc/` | specification, interfaces, integration notes, accuracy and the review table |
