Store read path, M6 reserve and pclk tree (top-32)
===================================================

The floorplan turns each pair's macros so that their read data leaves at the south end, next to the band, but in
top-30 the pair's read registers and bank multiplexers stood anywhere but there. Of the 1,024 read registers only
94 stood between y 145 and 200 um, the channels' southern part. 433 were at the north end of the channels, 366 in the band far from their
pair and 131 in the south strip under the partitions, up to 319 um (Manhattan) from their macros' ``rd_out`` pins.
Their wires then filled the rows north of the store on M2, M4 and M6, which is why M6 kept no reserve over the store
and the ECO had to hold the cells of the north strip (``runs/closure_r3.rst``).

Cause
-----

We read the placed database of top-30 (``place_global``) net by net. Each bank multiplexer (AO32) takes its two
``rd_out`` pins and the pair's select, and drives one register. Its output register drives the one-hot collection,
whose gates OR the same bit of all eight pairs into ``collected_data``. So every read register is tied to the other
seven pairs' registers of its bit, across the store's whole width, and to its own macros by one two-pin net only.
For pair 0, bit 16 the multiplexer sat at (35.9, 227.1) um, two rows from the north edge, its register at
(149.1, 227.9) and the collection gate it drives at (166.0, 229.4): the whole bit had moved as one cluster, and only
the two ``rd_out`` nets pulled it back.

Three placements of the same netlist from the same floorplan ruled out the placer's options as the cause. Each
left most read registers outside y 145 to 200 um:

==================================  ================================  ========================
Global placement                    read registers outside            final HPWL (mm)
                                    y 145 to 200 um
==================================  ================================  ========================
as in top-30                        940                               453.5
without register spreading          882                               450.1
timing-driven only                  953                               451.2
routability-driven only             788                               433.5
==================================  ================================  ========================

So the spread follows from the netlist and the density: the band is at its target density, the spreading pushes
the clusters out of it, and they settle wherever rows are free, at the north end of the channels and in the strip.

Fix
---

The floorplan now makes a region for each pair: the channel between its two macros, less the halo, from the macros'
south edge to the top of their ``rd_out`` pins (x 22.12 to 37.41 um, y 145.44 to 182.09 um for pair 0). The pair's
128 read registers and the 128 cells that drive their D pins belong to it. M6 keeps its twentieth everywhere again
(``M2-M7 0.05``), and the ECO no longer holds the cells near the north edge.

The write data registers show a milder form of the same spread (median 6.8 um from the middle of their ``wd_in``
pins, but a tenth of them beyond 73 um). A second region per pair for them, beside the write pins, was tried in
top-31b and stopped at global routing: the global routes came to 646.0 mm against 515.3 mm without it, since these
registers take one bit of the store's write bus, which reaches all eight pairs. They are left free.

Two further changes came out of the trials. In top-31a two input-stage clock gates, moved off their branch because
their registers lie in the strip, hung on the filter's tap net itself: the filter's clock pin had a slew of 19.1 ps
(11.5 ps in top-30), the filter's own insertion grew by 2.3 ps, and its segment ended at 250.1 ps against the plan's
250 ps. Such gates now hang on an early buffer beside the tap. The ``pclk`` tree had grown from about 50 ps to 78 ps
in top-30 (``runs/handoff.rst``) because two APB registers stood in the band, and in top-31a 41 of them did. Holding
the ``pclk`` registers in a region of the strip (top-31c) changed the whole placement and left one gcell edge over
after the repair on the global routes, so the clock stage instead moves every ``pclk`` register that stands above the
strip back into it before the trees are built. With that, top-31d's ECO ended with one gcell edge in the band one
track over the reduced capacity, with free tracks on it; the ECO's own routes may now use the kept-back tracks, which
are there for such late routes.

Before and after
----------------

top-30 is release 1.0's layout; top-32 is built from the committed flow with lane-12 and filter-11. top-31 is the
same layout before the ECO repaired the nets behind ``test_mode`` (``runs/release.rst``); the figures below differ
between the two only in the standard-cell area (5,180.9 um2 in top-31).

======================================================  ======================  ======================
Figure                                                  top-30                  top-32
======================================================  ======================  ======================
read register to its nearest ``rd_out`` pin, greatest   319.1 um                44.8 um
read register to its nearest ``rd_out`` pin, median     81.4 um                 8.9 um
write register to the middle of its ``wd_in`` pins      152.5 um (median 6.6)   176.7 um (median 6.8)
global placement HPWL                                   453.5 mm                399.4 mm
global routes                                           591.5 mm                534.9 mm
detailed routes after the ECO                           540.1 mm                482.7 mm
M6 kept back over the store                             none                    a twentieth
gcell edges over the reduced capacity, global routes    0                       0
buffers (BUF and HB) in the top's cell area             37.6%                   35.2%
standard-cell area                                      5,325.4 um2             5,181.8 um2
hold buffers (flow)                                     7.81%                   7.89%
``pclk`` insertion at SS, flow's report                 95.6 to 103.8 ps        57.9 to 59.7 ps
filter clock pin slew at SS                             11.5 ps                 13.9 ps
======================================================  ======================  ======================

Distances are measured on the final DEF, from each register's centre to the nearest ``rd_out[i]`` pin of its own
bit on the pair's two macros (``wd_in``: the middle of the two pins it drives). Wire lengths are the placer's final
HPWL and the routers' totals. Buffers and cell area count standard cells without taps, fillers and decaps.

The hold-buffer share did not fall. Most hold buffers sit on scan-in and data pins of the lane feed, the write path
and the stream stages (about 1,000, 500 and 450 respectively in top-31), which the store's placement does not touch,
and the top's placement moved when the lanes' views changed: trial top-31a, on lane-11's views, ended with 5.5%
hold buffers and 33.2% buffers in all, top-32 with 7.9% and 35.2%. We count this spread as the placement's noise
and did not tune for it.

Not done
--------

The write registers and the store-level write data registers are left as placed. The collection's gates and the
``collected_data`` registers are not held by a region; they landed in the band in top-31a and top-32.
