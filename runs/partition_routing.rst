Partitions from placement to GDS
================================

The lane and the filter were taken from their placed databases through the clock tree, global and detailed
routing, fill, extraction and the GDS merge, and the filter through one ECO round. These runs fixed the clock tree
of both partitions, the growth allowance that sizes their cores, the filter's macro stack and the lane's power
grid. Times are in ps on the stage's own parasitics (placement or global-route estimates, then the extraction of
the routed layout), with the constraints' derates and uncertainty. Setup is at SS and hold is the worse of SS and
FF.

Clock tree
----------

The plan gives each partition 200 to 250 ps from its clock port to every sink and 215 to 235 ps to its port
registers at SS. Trees built only with the tree builder landed anywhere between 175 and 290 ps, depending on the
buffers, the clock gates' threshold voltage and the placement:

.. list-table:: Lane tree trials on the lane-4 placement (placement estimate, SS)
   :header-rows: 1

   * - Tree buffers
     - Clock gates
     - Mean arrival (ps)
   * - BUFx4, BUFx8, BUFx12f (RVT)
     - SLVT after repair
     - 254.6
   * - BUFx12f (RVT)
     - SLVT after repair
     - 228.6
   * - BUFx12f (RVT)
     - RVT
     - 266.3
   * - BUFx12f (LVT)
     - LVT
     - 181.8

With SLVT clock gates on some branches and LVT or RVT buffers on the others, the branches scaled differently from
SS to FF: a port register sat 17 ps before the reference register at SS and 10 ps after it at FF, which costs both
setup and hold on every port path. The tree is now built of LVT BUFx12f (clock gates may not go SLVT), with
the clock wires estimated on M5, and the stage adds BUFx12f between the clock port and the root one at a time until
the mean arrival at SS comes within half a buffer of the level's target. The placement estimate reads 8 to 15 ps
slower than the extraction, so the targets are 240 ps (lane) and 233 ps (filter) on the estimate. The routed
trees (lane-9, filter-7), from the final report::

    fft_lane       clk slow registers 3792 arrival 218.9 to 230.2 mean 223.8 slew 42.0
    fft_lane       clk slow port registers 72 arrival 220.2 to 225.4 largest offset from mean 3.6
    paganin_filter clk slow registers 1827 arrival 221.5 to 228.8 mean 225.7 slew 31.8
    paganin_filter clk slow port registers 355 arrival 221.8 to 227.6 largest offset from mean 3.8

The register file's two clock pins stay on the lane's tree (225 and 228 ps). The filter's RAMs get one BUFx12f
each ahead of their clock pins, which clocks them 17 to 20 ps after the registers (243 to 246 ps): ``advance``
reaches the RAM enables through a gate and paid the tree's OCV in full, and with the RAMs balanced with the
registers that path missed setup by 12 ps (filter-4).

Port paths and hold
-------------------

Every hold miss that is left is on a port path, and no layout can close them inside the partitions' port budget.
The constraints let input data change 59 ps before the reference register's clock and keep 180 ps of the cycle for
the partition. With propagated clocks the launch side of a port path is the reference register's clock and the
timer credits no common path, so the whole tree's OCV comes on top of the budget (38 ps at SS, 21 ps at FF). The
lane's ``in_im[12]`` on lane-9, from the extracted timing::

    slow setup   702.00  945.78  input external delay
                 port 2.3, hold952 (HB2xp67) 42.5, input216 (BUFx2) 29.6, wire 3.2  ->  1023.43
                 capture clock 1114.36, uncertainty -27.0, setup -34.5          ->  1052.85   slack  29.4
    fast hold    -59.00   67.97  input external delay
                 port 0.8, hold952 20.2, input216 13.6, wire 2.8                ->   105.40
                 capture clock 148.26, uncertainty 8.0, hold 5.1                ->   161.38   slack -56.0

Closing that hold needs about 56 ps more at FF, which the same cells take twice over at SS, against 29 ps of setup
slack. The RAM enables are worse: ``advance`` reaches the register file's ``ren_in`` and the filter's ``ce_in``
with no register between, and a macro input holds for 50 ps. At the filter's ``gen_bank[4]`` hold asks for 150 ps
from the port at FF, and setup allows 112 ps at SS, which the same cells cover in about 55 ps at FF (-111.2 ps of
hold with 32.6 ps of setup slack left). Repair therefore keeps setup first: hold repair may not take a path below 20 ps of setup
slack after the tree and 15 ps on the global routes, and the delay cells (``HB*xp67``, otherwise barred) are freed
for hold repair alone. The outputs miss by 10 to 20 ps at FF for the same reason, since their setup slack goes to
the delay cells that hold repair puts in front of them.

Utilization
-----------

The first routed runs came out at 51.7% (lane) and 51.4% (filter) against 55% and 52%, because cells grew only
about 2% from placement to routing while the core allowed 10%. The growth allowance is now 3% for the lane and 6.4%
for the filter, which moves the dies to 61.848 x 112.320 um and 98.232 x 112.320 um (from 65.688 and 99.384 um wide).

Filter routing faults
---------------------

With the two RAM columns abutted, the router left two M4 spacing markers at the lowest pins of the upper RAMs
(filter-5)::

    violation type: Metal Spacing  srcs: net:_01892_ inst:u_table.gen_bank\[0\].u_bank.u_ram
        bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The upper RAMs now stand 2.16 um above the lower ones, and routing is clean. Global routing overflowed nowhere;
the busiest layer is M3 at 25% (lane) and 21% (filter) of its capacity.

Filter ECO
----------

On the extracted routes the filter's outputs of lane 2 missed setup by up to 7.6 ps (TNS -27.1), because hold
repair on the global routes had put delay cells on them. ``flow/paganin_filter/eco.tcl`` repairs setup on the
extracted wires: 31 cells resized (20 of them to a faster threshold), 85 nets routed again, and setup came to
+4.7 ps with hold unchanged (filter-7).

Lane power grid
---------------

Sign-off read 0.59% of static drop on VDD at the register file with M5 and M6 straps every 4.32 um (lane-7), then
0.55% at a clock leaf buffer beside it with M6 every 2.16 um (lane-8), against the partition's 0.5%. Both straps
now run every 2.16 um (lane-9), and sign-off read 0.47% on both rails. That took 11 ps of setup slack at SS in the
flow's timing (M5 is the lane's main vertical layer).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - fft_lane (lane-9)
     - paganin_filter (filter-7)
   * - Setup WNS at SS, extracted (ps)
     - +7.1
     - +4.7
   * - Hold WNS, extracted (ps)
     - -106.5 (FF, ``ren_in``)
     - -111.2 (FF, ``ce_in``)
   * - Utilization after routing
     - 55.31%
     - 52.02%
   * - Cell area (um2)
     - 3,367.1
     - 1,952.1
   * - Hold buffers
     - 476 cells, 29.0 um2 (0.86% of cell area)
     - 772 cells, 48.7 um2 (2.49%)
   * - SLVT share of cells
     - 9.3%
     - 5.9%
   * - Router markers, antenna faults
     - 0, 0
     - 0, 0

Not checked here
----------------

The flow times the two stage corners in one session; sign-off's own per-corner runs are in
``partition_signoff.rst``. The ECO stage reads sign-off's SPEF files only when given them; these runs extracted
the layout themselves.
