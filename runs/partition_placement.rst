Partitions through placement
============================

The lane and the filter were taken from their synthesized netlists through floorplan, power grid, a first global
placement, scan stitching and the repaired detailed placement. This run fixed the partitions' core height, the
growth allowance that sizes their cores, and the pin order on the north edge.

Core size
---------

Each core is sized from the synthesized cell area, plus the area the flop swap adds (SDFH against DFFHQN of the
same drive), plus a growth allowance for repair, clock tree and hold buffers up to routing, plus the macros, over
the utilization target less half a point for taps. The height is common to both partitions, so that they stand in
one row at the top. With the top's outline at twice its height, the row width of four lanes, the filter, four
10 um channels and two ends of 15 um must match twice the height of store, band, row and strip. Solving that with
the measured areas gives a row height of about 110 um, and 110.16 um (408 rows) was taken.

A first lane run with a 120.96 um core and 15% growth placed at 49.0% utilization, which would have left the
routed figure under 55% unless the routed cells grew by 12% over the placed ones. Repair at placement had added
only 1.6% to the scan netlist's area, so the growth was cut to 10%, which leaves about 8% for the clock tree and
hold buffers (the fakeram inputs need up to five hold buffers each, and the ports carry -59 ps minimum delays).

.. list-table:: Lane sizing (fft_lane)
   :header-rows: 1

   * - Run
     - Core height (um)
     - Growth
     - Die (um)
     - Placed utilization
     - Setup WNS (ps)
   * - lane-1
     - 120.96
     - 15%
     - 70.4 x 123.1
     - 48.97%
     - +27.2
   * - lane-2
     - 110.16
     - 10%
     - 75.384 x 112.32
     - 51.02%
     - +27.7

The netlists changed under the runs as the RTL landed, and the same scripts sized each one afresh. Lane-3 and
filter-2 in ``runs.csv`` are the databases that the top's views came from: the lane's die is 72.600 x 112.320 um
from 3,326 um2 of synthesized cells (4,181 flops), the filter's 99.576 x 112.320 um from 1,694 um2 and five 256x64
macros (3,511 um2). Lane-4 is the lane as committed with ``FFT_WIDTH`` = 14, synthesized and placed from a clean
build folder: 2,974 um2 of cells (3,792 flops) give a 65.688 x 112.320 um die, 50.86% placed utilization and 30 ps
of setup slack. The filter from the same build (filter-3) is 99.384 x 112.320 um at 50.65% with 8 ps of slack.

Floorplan
---------

The lane's 64x64 stands in the south-east corner in R0, so its west-edge pins face the logic. The filter's five
256x64 stand against the west edge (two, MY), the east edge (two, R0) and the middle of the south edge (one, R0),
again with their pins towards the logic. Rows within 2.16 um (x) and 1.08 um (y) of a macro are cut. Pins are on
M5 along the north edge, the clock exactly on the midpoint: the die width is 0.024 um plus a multiple of 0.096 um,
so an M5 track lies there in R0 and in MY. The lane has its inputs west of the clock and its outputs east of it;
the filter has lanes 0 and 1 west and lanes 2 and 3 east, each lane's results next to its inputs.

Scan
----

Every DFFHQN became the SDFH of its drive after the floorplan (4,181 in the lane, 1,834 in the filter, none left
without scan), and after the first global placement one chain was stitched per partition in a column serpentine
from the north-west to the north-east, near the scan pins. A first version of the ordering sorted by height before
the column, which zigzagged across the whole block; with the columns first the lane's chain runs 6,385 um from flop
to flop (1.5 um a hop) and the filter's 2,908 um. Scan enable reaches every scan flop and clock gate through a tree
of BUFx4 with at most 24 loads a net.

Timing at placement
-------------------

Timing is at SS with the constraints' 5% derates and 27 ps setup uncertainty, with ideal clocks. Both partitions
meet setup at placement. The lane's worst paths are in the twiddle multipliers (28 to 32 ps of slack); the
filter's worst are the port path from ``advance`` to the coefficient RAMs' enables (13 ps to the south-east RAM),
which uses the 180 ps that the port budget leaves inside the partition::

    13.0 advance -> u_table.gen_bank[3].u_bank.u_ram
    14.4 advance -> u_table.gen_bank[0].u_bank.u_ram
    31.7 u_table.coefficients[11]$_SDFF_PP0_ -> gen_lane[0].u_lane.im_high_stage5[23]$_DFF_P_

That path will lose margin to the RAMs' clock insertion behind the tree; no RTL change is asked for at this stage.
Hold slack at placement (-61 ps lane, -71 ps filter) is the ports' minimum delays against ideal clocks, left to
hold repair behind the clock tree.

Equivalence
-----------

``make equiv-fft_lane`` proved lane-4's placed netlist (scan flops, stitched chain, enable tree, repair) equal to
the RTL with ``scan_en`` held at 0: ``Verdict: EQUIVALENT (exit 0)``. On the earlier lane netlist of lane-3 the same
job ran out of its 900 s budget (``INCONCLUSIVE``, exit 2) on every netlist that had the scan flops, a netlist made
from the floorplan database with its scan inputs tied low included, while the synthesized netlist was proved in
about two minutes.

Not checked here
----------------

Routing, the clock tree, hold repair and IR drop were not run, so the routed utilization is a forecast. The scan
chains were traced by ``scripts/check_floorplan.py`` but not simulated.
