Engine top through placement
============================

The top was placed with the partitions as hard macros, from their placed LEF abstracts and their slow and fast
timing views (each written in a session of its own, from the constraints without port drivers). These runs set the
outline, the pin order on the south edge and the placer's handling of buffers.

Outline
-------

The row of partitions is 429.98 um wide (four lanes of 72.6 um, the filter of 99.576 um and four 10 um channels).
With 15 um of top logic at each end and 1.08 um margins the die is 462.168 um wide and, at 2:1, 231.084 um high.
The store's sixteen 256x128 (84 um high) stand along the north edge in eight pairs at a 57.50 um pitch, MY west and
R0 east of each 19.74 um pair channel, 4.32 um apart back to back. A 12 um strip lies along the south edge, and the
band between the store and the partitions' north edges is 20.37 um high. The plan's first estimate was 380 x 190 um
from 0.11 um2 a cell; the measured cells are larger.

When the lane narrowed to 65.688 um (``FFT_WIDTH`` = 14), the row alone would have set a 217 um high outline and a
band under 7 um. The width is now the larger of what the row with two 15 um ends needs and twice the height of
store, a band of at least 20 um, row and strip. With the committed RTL (top-8) that is a 461.208 x 230.604 um die
with 28.43 um ends and a 20.10 um band, and setup met with 58 ps to spare.

Decisions
---------

Buffers during global placement. By default the timing-driven placer buffered the long buses while the cells were
still spread roughly, and kept them: 1,200 um2 more (+40%) before any scan or repair. With
``-keep_resize_below_overflow 0`` the placer leaves the netlist alone and ``repair_design`` buffers the nets from
their final places. Compared on the same netlist and floorplan:

.. list-table::
   :header-rows: 1

   * - Placer buffering
     - Cell area after repair (um2)
     - Buffers
     - Setup WNS (ps)
   * - kept (default)
     - 4,278.5
     - 12,267
     - +28.6
   * - left to repair (top-4)
     - 4,180.3
     - 9,410
     - +39.0

Scan ports. The plan puts the scan ports at the west end of the south edge. The chain through lane 3 then runs from
the lane's north edge at the east end to that corner, and in the functional mode the scan output has half a period
(454 ps) of output delay::

    -54.0 u_lane3 -> scan_out[6]
    -42.2 u_lane2 -> scan_out[5]

The scan ports were moved next to the clock, west of ``rst_n``; setup then met with 39 ps to spare (top-4). This
departs from the plan's pin order, which otherwise stands (input stream west, output stream, APB, interrupt and test
controls east).

Synchronizer stages. In a run that kept the placer's buffers, a buffer chain stood between a reset synchronizer's
two stages and the scan step stopped, since it looked through one buffer only; it now looks through up to eight
buffers and inverters.

Chain split. Chains 0 and 1 take the west and east halves of the clk flops. A split by position alone could put a
synchronizer's second stage in the other chain (found by reading the script, not by a failed run). Second stages are
now set aside before the split and follow their first stages, which gave chains of 2,801 and 2,803 flops (8,477 to
9,420 um of flop-to-flop wire) and 55 ps of setup slack (top-6); the pclk chain has 89 flops.

What failed or is open
----------------------

The first runs with the committed constraints stopped at the placement after scan: the flow's endpoint check
(``check_setup -unconstrained_endpoints``) listed the three reset synchronizer first stages, whose only bound is the
``set_max_delay`` from ``rst_n`` and ``presetn``::

    Warning: There are 3 unconstrained endpoints.
      u_control.u_reset_distribution.u_apb_reset_sync_clk.u_sync.stage1$_DFF_P_/D
      u_control.u_reset_distribution.u_apb_reset_sync_pclk.u_sync.stage1$_DFF_P_/D
      u_control.u_reset_distribution.u_core_reset_sync.u_sync.stage1$_DFF_P_/D

The timer does give those pins a required time (864 ps of slack on the core reset), and the sign-off's early run
passed its constrained check on the same constraints. So the flow's check now counts an endpoint as open only if no
path to it has a required time, and reports how many only a path delay bounds. Runs top-3 to top-6 had read the
constraints plus an input delay of 0 on the two reset ports, from a file under ``build/``; top-7, on the committed
constraints, gave the same figures as top-6.

The setup repair ends with a hold pass of its own, which put 1,520 hold buffers on port paths against ideal clocks
(the output stream's minimum delay is -105 ps); these belong to hold repair behind the clock tree. The placer's
routing estimate puts the fullest 1% of the band and pair channels at 1.11 of the target, which global routing has
not yet tested. Timing rests on the partitions' placed views, with ideal clocks inside them, so the top's port paths
are estimates until the partitions have their clock trees.
