# Uakari-PRE

Uakari-PRE is a Paganin single-distance phase retrieval engine for a synchrotron microtomography camera processor,
taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.1 GHz. It takes padded 128 × 128 tiles of normalized
transmission on a 64-bit AXI4-Stream, runs a 2-D FFT, the Lorentzian low-pass 1/(1 + zδ|k|²/μ), an inverse 2-D FFT
and −ln in four passes over a tile store, and returns the 96 × 96 phase map. The top (`uakari_pre`: tile store of
sixteen 256x128 SRAMs, pass sequencer, stream stages, APB registers) holds four hardened FFT lanes (`fft_lane`) and
one hardened filter (`paganin_filter`). The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
[doc/interface.rst](doc/interface.rst), the integration notes [doc/integration.rst](doc/integration.rst).

![Routed top of release 1.5](doc/images/uakari_pre_1_5_routed.png)

Release 1.5 brings STATUS[7] CLAMPED with CTRL[5] IRQ_CLAMPED_EN, and a first-beat admission that keeps
`s_axis_tready` low from a tile's last beat until the engine is idle again (`runs/first_beat.rst`). Both are
patches to release 1.3's sources (`eco/clamped/`, `eco/first_beat/`), which make applies to a copy, and the top is
laid out again from that copy by its own scripts (top-46) beside the partitions of release 1.3. `rtl/` and `tb/`
stay release 1.3's.

## Targets and results

The final layouts are lane-13 and filter-12 (release 1.3) and top-46 (release 1.5), rows of `runs/runs.csv`.
Layout figures are at SS with 5% OCV on sign-off's extraction unless a row says otherwise; figures that rest on the
store and coefficient macros, which have typical views only, are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile rate | at most 18,000 cycles a tile | 16,050 cycles (142 projections/s at 1.1 GHz) | top bench `+test=workload`, `FIGURE tile_cycles`, in the top's sign-off |
| Core clock | 909 ps at SS, 0.63 V, 100 C | setup slack lane +18.9 ps, filter +11.1 ps, top +23.8 ps; +27.6 ps flat across both levels | sign-off on lane-13, filter-12, top-46; `make check-flat-timing` |
| Hold, SS and FF | no negative slack | lane +6.5 ps, filter +10.0 ps, top +4.5 ps; +4.5 ps flat | as above |
| Insertion delay | at most 595 ps | 466.7 to 520.2 ps at every flop and macro clock pin of both levels; all seven budget windows of the plan met; the 9 lock-up latches, reported apart, open at 521.5 to 563.2 ps | flat insertion check on top-46 |
| Skew through both levels | at most 100 ps | 53.5 ps over every flop and macro clock pin; each lock-up latch opens 40.7 to 53.0 ps after its launching flop, on the falling edge; sign-off's `clock_skew_ns` counts the latches and reads 90.1 ps | as above; `runs/lockup_latches.rst` |
| Store clock lead (DR-12) | 35 to 50 ps per pair | 38.8 to 41.8 ps | `make check-store-lead` |
| Clock-path slew | at most 60 ps at every tree pin (specification's clocking section) | top 55.1 ps at SS, lane 46.7 ps, filter 44.3 ps | `make check-clock-slew` |
| Hold buffers | under 10% of cell area (top 4% from release 1.3) | lane 0.81%, filter 4.64%, top 1.05% | `make check-hold-LEVEL` |
| SLVT share | at most 32% of cells | lane 12.33%, filter 7.92%, top 3.05% | `make check-slvt-LEVEL` |
| Utilization | A 55%, B 52% | A 55.76%, B 52.52% | `make check-utilization-LEVEL` |
| Channels between partitions | at most 12 µm | 10.008 µm | `make check-utilization-uakari_pre` |
| Spare cells | a group within about 60 µm of every top register, 1 to 2% of the top's cell area | 31 groups, 72.3 µm² (1.81%), farthest register 43.1 µm | `make check-spares-uakari_pre` |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | top 2.26%, lane 0.47%, filter 0.32% | sign-off |
| FFT width | 14 to 18 bits | 14 (21,899 synthesized lane cells against an estimate of 21,000) | `runs/fft_width.rst`, `runs/closure_r3.rst` |
| Accuracy against floating point | stated in the specification | no guaranteed bound for any tile, since none has been shown for every tile; measured examples with every flag clear: textured 3.40 LSB rms at 5 mm and 4.57 at 2 mm, textured tiles down to the DARK limit at most 19.50 and 26.30, a two-level tile of 74 and 1,274 LSB 246.04 and 448.53 | `python3 -m model.accuracy distance`, `python3 -m model.dark_limit`, `runs/accuracy_bound.rst`, [doc/accuracy.rst](doc/accuracy.rst) |

Goals of the top, set before its first layout and kept for release 1.5 (`signoff/uakari_pre_1_5.toml`):
`cell_area_um2` at most 5,000 (4,004.1 µm² with the spares), `power_mw` at most 248 (208.8 mW), sign-off slack at
least +5.0 / +3.0 ps (+23.8 / +4.5 ps). Placed cells: top 23,263, lane 23,191, filter 14,360.

## What passes and what is open

- Sign-off: from a clean checkout of the release commit a8a045a beside the locked limits, with an empty HOME and an
  empty build folder, `make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for
  `fft_lane` (29 checks), `paganin_filter` (29) and `uakari_pre_1_5` (30, record and goals among them), and
  the run ended in 175 minutes with "14 passed, 0 failed", every own check among them (`runs/release_1_5.rst`).
  Every final DEF and GDS equals the working build's byte for byte.
  `signoff/pending` is empty.
- The own checks (flat timing, insertion and budget windows with the lock-up latches apart, store lead, clock-path
  slew, GDS merge, SLVT, hold buffers, utilization, spare cells, floorplan and scan rules, scan flush through every
  level's routed netlist, X check after reset on the RTL and the routed top) run inside `make signoff`; each was
  seen to fail on a bad input (`make checks-selftest`, `make check-floorplan-selftest`, `make scan-demo`).
- The bench of the patched copy: every sign-off run and probe run passes, the new run `first_beat` among them, which
  fails on release 1.4 (`runs/bench_first_beat.rst`); mutants keep release 1.3's survivors 1, 97, 102 and 103. The
  mutant draw holds no mutant in the new admission term (`mutants.csv` of the top's sign-off). `first_beat` cannot see a
  `s_axis_tready` raised up to 12 cycles early, since the ports show idle only through the last output beat.
- CI: `.ci/run` (`make ci`, `THREADS=4 CI_JOBS=2`), with the patched copy's bench and probe runs and the filter's
  early check on the DEF that it places, passed from a clean clone of the release commit a8a045a with an empty HOME
  and no other environment than PATH: 21 steps, 0 failed, in 1,678 s (28 minutes, beside the release run), past its
  aim of 20 minutes; the probe build of the patched copy took 540 s of it. From a clean clone of 8c248bd, which
  changes the accuracy documents and the model's accuracy runs only, it passed 21 of 21 steps in 1,751 s, run alone.
- Open: the equivalence tool was not run on top-46; on the routed tops of releases 1.3 and 1.4 it gave no answer
  (INCONCLUSIVE), and sign-off's `equiv` is the proof. The store and coefficient macros have typical-only views, so
  the paths and power that rest on them are estimates. The specification guarantees no accuracy bound, because none
  has been shown for every tile. Tiles with broad dark areas and every flag clear are hundreds of LSB rms off near
  the DARK limit, so design review findings R3-1 and R3-4 stay open for the guarantee they ask for; a hot pixel of up
  to 18·m goes unflagged unless PIXEL_CEILING is set below it ([doc/accuracy.rst](doc/accuracy.rst)). With top-46 the filter's port paths hold DR-14's 5 ps at FF (-2.8 to +4.9 ps
  flat against the filter alone), but the lane's outputs, which keep the 4 fF load, read up to 12.3 ps worse inside
  the lane in the engine than alone (13.0 ps on `u_lane2`'s `out_re`; `make clock-budget`); a per-group load as the
  filter has is listed for the next partition layout. The flow's hold report and sign-off differ because the flow's output budgets take the
  reference register's late arrival with a reconvergence credit (`runs/hold_flow_signoff.rst`). The write registers
  of the inner pairs are left free (two stand over 73 µm from their pins), and the collision tests leave out
  SHIFT_SAT, which no input sets.

## Releases

| Release | Commit | What changed | Record |
|---|---|---|---|
| 1.0 | 83b5ea5 | first release: lane-11, filter-11, top-30 | `runs/release.rst` |
| 1.1 | a967925 | store read registers placed by pair, lane output budgets, clock views checked against flat timing, GDS merge; lane-12, top-32 | `runs/release_1_1.rst` |
| 1.2 | bf094ab | CONTRAST flag as a functional ECO on top-32 (contrast-12); store clock pins 0.4 ps past their window and the record row left open | `runs/release_1_2.rst` |
| 1.2.1 | a37b918 | pair 7's store clock chain trimmed (contrast-13, every window met), a strict goal on moved cells, the ECO'd top recorded by a whole run, hand-off tables from contrast-13, make judges inputs by content | `runs/release_1_2_1.rst` |
| 1.3 | 7bac661 | CONTRAST in the RTL, the top laid out again (top-44): hold buffers, repeaters and power recovered, store macros behind clock gates of their own, scan chains by clock branch with lock-up latches, spare cells, clock-path slew at most 60 ps; filter-12 with its outputs loaded as in the top, lane-13 | `runs/release_1_3.rst` |
| 1.4 (not established) | 9ba3048 | STATUS[7] CLAMPED and CTRL[5] IRQ_CLAMPED_EN as a metal-only change on top-44 from 18 spare cells (clamped-7); its release run at the candidate 83c1ebc failed the ECO'd top's sign-off on a missing prerequisite, and no release run was made at 9ba3048; the spare cover after the change was listed in pending | `runs/release_1_4.rst` |
| 1.5 | a8a045a | first-beat admission (`s_axis_tready` low from a tile's last beat until the engine is idle again), CLAMPED in the patched logic, the top laid out again (top-46) with every spare group unused, clock loads relayed where their wire breaks the slew limit; CI's early check of the filter on its placed DEF | `runs/release_1_5.rst` |

Release 1.5's RTL is release 1.3's with `eco/clamped/rtl.patch` and `eco/first_beat/rtl.patch`, applied by make to
a copy. The CLAMPED ECO of release 1.4 (`eco/clamped/` stage scripts, `signoff/uakari_pre_clamped.toml`) is no
longer part of the build or CI and runs at commit 9ba3048. The RTL of release 1.3 is release 1.2's with the
CONTRAST change (`eco/contrast/rtl.patch` of a37b918) and the store macros' clock gates, whose reason is the power
breakdown of `runs/recovery.rst`. Every release stays buildable from its commit.

## Using the repository

Required tools: the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and OpenSTA, KLayout, and
Python 3.11 with numpy and pytest. The test command is

    make ci

which `.ci/run` calls: model tests, sign-off's bench-side checks of each level, collision runs, the partitions
through placement, the lane's equivalence, the failure demonstrations of the own checks, the pass 4 proof and
sign-off's early checks, two steps at a time, each log in `build/ci`.

`make signoff THREADS=8 CHECK_JOBS=4 SIGNOFF_FLAGS=--release` builds the partitions and release 1.5's top to GDS,
runs the whole sign-off of the three levels and every own check, and ends with a count of the steps that passed and
failed. Make redoes a stage when the content of an input changes, not its date. `make handoff` then writes the
hand-off views and tables to `build/handoff`, and `scripts/handoff/splice_tables.py` puts the tables into the
integration notes. `make help` lists the rest.

| Folder | Contents |
|---|---|
| `rtl/`, `designs/` | RTL by level (release 1.3) and the design descriptions that sign-off reads |
| `eco/` | patches of later releases, the rules of release 1.5's patched copy, and release 1.4's ECO stage |
| `model/`, `tests/cases/` | bit-exact reference model, floating-point reference, generated test cases |
| `tb/` | testbenches |
| `constraints/` | SDC of each level in `func` and `shift` mode |
| `flow/` | layout scripts by level and stage |
| `scripts/`, `tests/scan/` | the project's own checks, the recovery measurements, the hand-off |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | table of layout runs and records of the runs that decided something |
| `doc/` | specification, interfaces, integration notes, accuracy and the review table |
