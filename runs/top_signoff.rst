Top sign-off
============

This record follows the top from its first whole sign-off run (top-20, ``top_route.rst``) to the runs that close
it. Every figure names its run in ``runs.csv``. Sign-off figures come from ``signoff run signoff/uakari_pre.toml``
(whole, or ``--only`` the checks named), flow figures from ``build/uakari_pre/reports/final.figures``, and the
flat figures from ``make check-flat-timing`` and ``make check-clock-insertion``.

Scan input budget (top-20 to top-21)
------------------------------------

top-20 missed setup by 92.7 ps on the five partition scan inputs in the functional mode, where ``scan_en`` is free.
The partitions' views keep 380 ps of each input path inside, and the top gave the chip half the period outside.
The top's functional SDC now gives the scan inputs on ``clk`` a maximum input delay of 300 ps, and the sign-off
configuration's ``[[timing.port]]`` entries for ``scan_in`` and ``scan_out`` say the same (``input_ns = [0.0,
0.300]``). A trial that gave the partitions 250 ps in place of 380 (lane-11, filter-9) missed hold at FF from
``scan_in`` to the first scan flop (-19.5 ps in the lane, -30.8 ps in the filter), whose clock branch is early;
it was reverted, and both partitions rebuilt with a final DEF identical to lane-10 and filter-8.

Reset synchronizers (top-21)
----------------------------

Synthesis merged each reset synchronizer's test-mode select into the logic after it, so that in the functional mode
the raw ``rst_n`` kept a structural path to 455 endpoints past the synchronizer, and sign-off's ``crossings``
check failed. The select is now the kit's AO22 cell, instantiated in ``rtl/common/reset_sync.sv`` and kept as it
stands; the simulator takes a model of it from ``tb/models``. ``crossings`` passed on top-21 and on every run
since. The crossing entry for the resets in shift mode is no longer needed and was removed.

top-21 passed ``slack`` and ``crossings`` (setup +21.0 ps, hold +3.0 ps). It was built incrementally from earlier
databases; top-22, built from the same committed inputs from global placement on, gave setup +10.0 ps and hold
+2.3 ps in the flow's timing, so the committed scripts do not give one layout from every starting stage.

Gate-level simulation
---------------------

From an all-ones start every test of the top bench failed on the synthesized netlist with an output beat "with no
tile expected". A probe of the netlist showed the beat at the second ``clk`` edge after time 0, 1.665 ns (the bench
printed picoseconds as ns, so the logs read "1665 ns"): ``rst_n`` is low from time 0, the synchronized core reset
reaches the output register only after its second stage, and until then ``m_axis_tvalid`` shows the all-ones state.
The specification allows exactly that (``m_axis_tvalid`` low from the second ``clk`` edge after ``rst_n`` falls).
The bench's sink, which shares ``rst_n``, now takes no beat while ``rst_n`` is low; its existing check that
``m_axis_tvalid`` is low from the third edge in reset still applies. The interface document states the same.

The next whole run (top-24) passed gate-level simulation on the synthesized netlist from all starts, and failed
every test on the final netlist from seed 2 at 1 ns, on the filter's RTL assertion that the four lanes' valid and
first flags agree in a column pass. The partitions run as their RTL in the top's gate-level simulation; at 1 ns
no reset has reached the filter, whose registered reset, enable and mode are random. The assertion now starts
once a reset has been seen, as the store bank's assertion already did.

Top from a clean checkout (top-23, top-24)
------------------------------------------

On a new machine both partitions rebuilt with the same figures as lane-10 and filter-8 and passed their whole
sign-off runs again with the same recorded figures. The top, built from a clean checkout (top-23), missed setup by
22.9 ps in the flow's timing, on the write path into the tile statistics. Six and four threads gave the same layout.
The ECO's setup repair had reached +20.6 ps and was taken back by the router because it lowered hold slack while
hold still missed at FF (-5.8 ps). With hold repaired first, then setup, then hold again, the repair stands (top-24:
setup +17.8 ps, hold +4.3 ps, hold buffers 7.9%).

The whole sign-off run on top-24 passed every check but these::

    FAIL  slack    hold/func/FF and hold/shift/FF: -2.3 ps, u_store.gen_pair[2].u_pair.write_data_q[39] to
                   u_store.gen_pair[1].u_pair.write_data_q[11]/SI; 5 of 14022 endpoints miss, by 4.9 ps in all
    OPEN  gatesim  final netlist, seed 2: the filter's assertion before reset (above)

Setup met by 16.0 ps at sign-off, and DRC, LVS, IR, levels and the 27 other checks passed. The flat checks on
top-24 gave::

    CHECK flat_timing PASS setup WNS 30.2 ps, hold WNS 4.2 ps over 4 runs
    CHECK clock_insertion FAIL insertion max 535.3 ps (cap 595), skew 71.2 ps (limit 100), 3 of 7 budget windows met
      not met: partition clock port to its port registers 214.4 to 231.6 ps (window 215 to 235)
      not met: engine pin to every top flop 487.3 to 535.3 ps (window 450 to 530)
      not met: engine pin to the pair-channel registers 504.7 to 535.3 ps (window 495 to 530)

The late registers are pair 1's write-data registers, behind its write gate. The tree builder gave that gate's tree
three levels where the other pairs' have two, and the gate stands by the tap, 100 um from its registers; with its
pads gone the ECO's trim could not bring it nearer the aim (523.6 ps against 507 in the flow's measure, which reads
about 8 ps under the flat check). The same late branch is the capture side of the worst hold miss above. The
filter's port registers sit 5 ps earlier in flat timing than in the filter's own, since the top's BUFx12f tap
drives its clock port with a sharper edge than the BUFx2 of the filter's constraints.

ECO trials on the top-24 route
------------------------------

Each trial ran the ECO and final stages on top-24's routed database with one change, then ``signoff run --only
slack`` on a copy of the configuration that names the trial's DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow setup / hold
     - Hold buffers
     - Sign-off setup / hold
     - Flat insertion
   * - gated trees to SLVT, hold margin 4 ps
     - +14.0 / +4.3 ps
     - 7.9%
     - +29.0 / -1.5 ps (4 scan hops between pair 1's and pair 0's capture registers)
     - 464.0 to 526.8 ps, only the filter's port registers outside (214.4 ps)
   * - the same, hold margin 7 ps
     - +13.4 / +6.0 ps
     - 8.7%
     - +29.1 / -0.6 ps (2 such hops)
     - not run
   * - the same, hold margin 10 ps
     - +23.8 / +8.6 ps
     - 9.5%
     - +24.3 / +3.1 ps
     - not run

The ECO now takes a gated tree that stays more than 3 ps late once its pads are gone to the SLVT flavour of its
buffers, a level at a time from the leaves while each step helps (pair 1's write tree went from 523.6 to 506.2 ps
with 18 buffers), and keeps 10 ps of hold in hand. The filter's tree aims 5 ps later. Both go into the next runs
(filter-10, top-25).
