FFT width trial
===============

The lane's internal component width ``FFT_WIDTH`` sets most of its size, and the specification accepts any width from
14 to 18 bits. We synthesized the lane at each width and take the one whose cell count comes nearest the partition's
estimate of 21,000 cells. The runs were made on 2026-12-25, on the lane RTL with three-multiply twiddle products,
``INVERSE_HALVING_STAGES`` = 0 and a latency of 156 enabled cycles.

Settings
--------

The trial runs read the SS Liberty views of the RVT, LVT and SLVT cells with the register file's view last, run on four
threads, keep every register in its own polarity and bar ``DFFHQx4``, which has no scan twin. The constraints are a
909 ps clock on ``clk`` with 27 ps of setup uncertainty and 300 ps of input and output delay on every other port. Cell
counts and slack are the synthesis estimate of the layout (wires, clock tree and port buffers), and the register file
counts as one cell.

As a cross-check, widths 14 to 16 also went through the project's synthesis script (``tools/synth.tcl`` with
``constraints/fft_lane.func.sdc``). It keeps every register by name, bars the small-drive cells, leaves SLVT to the
layout's repair and times the ports against their budgets, so it gives about 3,000 more cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - FFT_WIDTH
     - Cells (trial)
     - Registers
     - Estimated slack at 909 ps
     - Cells (project script)
   * - 14
     - 19,645
     - 3,708
     - 0 ps
     - 21,763
   * - 15
     - 21,022
     - 3,906
     - 3 ps
     - 24,010
   * - 16
     - 22,175
     - 4,101
     - 6 ps
     - 24,995
   * - 17
     - 23,043
     - 4,293
     - 1 ps
     - not run
   * - 18
     - 24,375
     - 4,477
     - 12 ps
     - not run

The synthesis recovers area until each path just meets the clock, so the slack column is small at every width and says
little about margin. To find the margin, we built width 16 again for 750 ps, and it met that clock with 23,335 cells.
Counts also move with the order in which gates are taken. Three more draws gave 20,843, 20,850 and 20,995 cells at
width 15 and 21,900, 22,012 and 22,023 at width 16, so the step between the two widths is well above the scatter.

The project's synthesis script is what the layout starts from, so we count by its figures: width 14 comes nearest
21,000 cells (21,763, 3.6% over) and is the width chosen, against 24,010 at width 15. The trial settings would have
picked 15 (21,022). The model's cases and accuracy figures were regenerated at width 14 (see the accuracy page of the
documents), which costs a factor of two to three in error against width 16 and makes full-scale inputs report LANE_SAT
from a one-LSB clip in the input conversion.

Worst paths
-----------

At 909 ps the four latest register paths of every width are in the product stage of the twiddle multipliers (a
17 x 16 bit product from the operand registers into the product registers). Earlier runs also showed the span-64
butterfly, from the stage-order mux through the rounding adder into the register file's write register. On an earlier revision (h = 3, the same day) four 16 x 16
products per multiplier took 23,165 cells at width 16 against 21,291 with three, at the same clock, so the lane keeps
three. Two paths were shortened in the RTL after the first runs. The span-64 read address is now a choice between two
sums of the write pointer, made by the late enable. Each unit also takes its own registered copy of the mode, which
keeps the mux selects off a single net with about 450 loads. Neither the layout nor signed-off timing has been run on
this RTL yet.
