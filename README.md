# Uakari-PRE

Uakari-PRE is a Paganin single-distance phase retrieval engine for a synchrotron microtomography camera processor,
taken from SystemVerilog RTL to GDS in the ASAP7 kit at 1.1 GHz. It takes padded 128 × 128 tiles of normalized
transmission on a 64-bit AXI4-Stream, runs a 2-D FFT, the Lorentzian low-pass 1/(1 + zδ|k|²/μ), an inverse 2-D FFT
and −ln in four passes over a tile store, and returns the 96 × 96 phase map. The top (`uakari_pre`: tile store of
sixteen 256x128 SRAMs, pass sequencer, stream stages, APB registers) holds four hardened FFT lanes (`fft_lane`) and
one hardened filter (`paganin_filter`). The plan and the specification are in [doc/spec.rst](doc/spec.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed top](doc/images/uakari_pre_routed.png)

**The engine is not signed off.** Both partitions, `fft_lane` and `paganin_filter`, give SIGNOFF PASS in whole
sign-off runs (lane-10, filter-8; `runs/partition_signoff.rst`). The top does not yet; what is open is listed below
and in `signoff/pending`.

## Targets and results

Figures name the run that gave them: `runs/runs.csv` rows (layout), testbench runs, or sign-off runs
(`signoff run signoff/LEVEL.toml`, records in `runs/`). Layout figures are at SS with 5% OCV and the
specification's uncertainty on extracted parasitics unless the row says otherwise. The store and coefficient
macros have typical views only, so every figure that rests on them is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile rate | at most 18,000 cycles a tile | 16,050 cycles (142 projections/s at 1.1 GHz) | top bench `+test=workload`, `FIGURE tile_cycles` |
| Core clock | 909 ps at SS, 0.63 V, 100 C | lane +7.3 ps, filter +9.1 ps (sign-off); top −92.7 ps on 5 scan-input endpoints, met elsewhere | sign-off on lane-10, filter-8, top-20 |
| Hold, SS and FF | no negative slack | lane +8.5 ps, filter +12.5 ps, top +1.3 ps (sign-off) | sign-off on lane-10, filter-8, top-20 |
| Insertion delay | at most 595 ps | top registers 485.7 to 520.6 ps, store clock pins 456.6 to 468.7 ps, partition clock pins 254.8 to 260.9 ps; partition trees 235 to 242 ps inside | top-20 (`runs/top_clock.rst`), lane-10 |
| Skew through both levels | at most 100 ps | not measured flat yet; top's own registers 46 ps (sign-off), lane 7 ps | top-20, lane-10 |
| Hold buffers | under 10% of cell area | lane 1.1%, filter 5.0%, top 5.0% | lane-10, filter-8, top-20 |
| SLVT share | at most 32% of cells | lane 12.0%, filter 6.8%, top 2.9% | lane-10, filter-8, top-18 |
| Utilization | A 55%, B 52% | A 55.51%, B 52.48% | lane-10, filter-8 |
| Channels between partitions | at most 12 µm | 10.0 µm | `make check-utilization-uakari_pre` |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | top 2.27%, lane 0.47%, filter 0.32% | sign-off on top-20, lane-10, filter-8 |
| FFT width | 14 to 18 bits | 14 (21,763 synthesized lane cells against an estimate of 21,000) | `runs/fft_width.rst` |
| Accuracy against floating point | stated in the specification | 4.1 LSB rms on a textured tile, flat tiles exact (width 14) | `python3 -m model.accuracy`, [doc/accuracy.rst](doc/accuracy.rst) |

The outline is 2:1 at 461.208 × 230.604 µm (106,357 µm²), set from the measured partition sizes (lane 61.848 ×
112.320 µm, filter 98.232 × 112.320 µm) and 10 µm channels. Placed cells: top 36,942, lane 23,136, filter 14,176
(unique 74,254; 143,662 with four lanes), against the plan's estimates of 11,000, 21,000 and 22,000.

## What passes and what is open

- Function: all three benches pass in the simulator and under sign-off's `design` and `bench` checks, with
  coverage (top: 99.3% lines, 97.9% branches) and mutants (top 29 of 30 and 17 of 20 control; filter 30 of 30; lane
  within the bars). Four top mutants and one lane mutant survive because no port shows them; the reasons are in
  `runs/` and the closing of each review finding is in [doc/design_review.rst](doc/design_review.rst).
- The project's own checks: the scan flush passes on every chain of all three levels, the four-state X check after
  reset passes at every level, and the SLVT, hold-buffer, utilization and channel checks pass on the final
  databases. Flat timing across both levels and the flat insertion and skew table have not been run on the final
  layouts.
- Partitions: the port budgets were rebalanced after the first whole sign-off runs, which failed hold on every
  port path and on `advance` into the macros' enables (−107 and −111 ps at FF). On the new budgets both partitions
  give SIGNOFF PASS (`runs/partition_port_budget.rst`, `runs/partition_signoff.rst`).
- Top: the whole sign-off run on top-20, built on the partitions' passing layouts, passes DRC, LVS, IR, power,
  equivalence and levels and ends SIGNOFF FAIL on four items: setup of the five partition scan inputs (−92.7 ps,
  the top's scan budget and the partitions' new input share overlap), the reset crossing (synthesis maps the reset
  synchronizers' test-mode select so that `rst_n` keeps a structural path to 455 endpoints), gate-level simulation
  from an all-ones start (an output beat before any tile, not yet diagnosed) and the record.

## Using the repository

The required tools are the installed sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and OpenSTA, KLayout, and
Python 3.11 with numpy and pytest. The test command is

    make ci

which `.ci/run` calls. It runs the model's tests, sign-off's lock, design, bench, coverage and mutant checks of
each level, the lane through placement with its equivalence proof and floorplan check, the own checks' failure
demonstrations and sign-off's early check of every level. `make signoff` builds every level to GDS and runs the
whole sign-off, partitions first. `make help` lists the other targets.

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
