Lane output port hold in sign-off's terms
==========================================

On lane-11 the flow read -12.7 ps of hold at FF on the lane's outputs (``out_re[8]`` worst), while sign-off read
+0.06 ps on the same layout. The ECO's hold margin of 5 ps therefore meant nothing at the ports: the repair chased
a reading that sign-off does not make, and stopped on the outputs' setup at SS.

Cause
-----

Every port delay counts from the clock arrival at a reference register (``at_mean_arrival``). The two timers read
that arrival differently for an output delay, as the path reports of ``out_re[8]`` at FF show::

    router's timer   147.19   clock network delay (propagated)     late arrival, derate 1.05
                      -8.02   clock reconvergence pessimism
                     147.17 ^ unit[7].multiply.u_multiply.product_1_q[26]$_DFF_P_/CLK
    sign-off           126.40 ^ unit[8].position_q[0]$_DFF_P_/CLK   early arrival, derate 0.95
                         0.00   clock reconvergence pessimism

For hold the router's timer takes the reference's late arrival less the reconvergence credit, and sign-off its
early arrival with no credit. For setup it is the other way round: the router's timer takes the early arrival plus
the credit (202.85 + 15.08 ps at SS), and sign-off the late one (242.25 ps). Sign-off thus reads the outputs
better than the flow at both checks. For inputs both timers take the early arrival for hold and the late one for
setup, with no credit, so they agree. Two corners in one session are not the cause (a session at FF alone reads
-13.02 ps), and neither is the register that each timer picks. Sign-off picks the one nearest the mean at each
corner on its own, and the flow picks one over both corners. That choice only moves every port by the gap between
the two registers' arrivals, up to 1 ps here.

We checked this on every port of lane-11 by taking the flow's path at FF (hold) and SS (setup) and replacing its
reference time by the arrival that sign-off would take at sign-off's own reference register, read in the same
session. The prediction then matches sign-off's slack for each port to within 0.08 ps.

.. list-table:: Flow against sign-off on lane-11, ps
   :header-rows: 1

   * - Ports
     - Check
     - Count
     - Worst, flow
     - Worst, sign-off
     - Sign-off less flow
     - Left after the reference time
   * - outputs
     - hold at FF
     - 36
     - -12.73
     - +0.06
     - +8.00 to +12.80
     - -0.03 to +0.03
   * - outputs
     - setup at SS
     - 36
     - +5.86
     - +30.25
     - +17.40 to +24.39
     - 0.00 to +0.07
   * - inputs
     - hold at FF
     - 37
     - +9.70
     - +10.48
     - +0.72 to +0.80
     - -0.08 to 0.00
   * - inputs
     - setup at SS
     - 37
     - +18.01
     - +17.02
     - -1.06 to -0.95
     - -0.03 to +0.08

The input rows differ only by the choice of register (125.60 against 126.40 ps early at FF, 241.22 against
242.25 ps late at SS). The output ports' gap varies with the reconvergence credit of each launching register
(``scan_out[0]`` has 8.0 ps, the data outputs about 12.8).

Fix
---

``flow/lib/common.tcl`` now reads the output budgets both ways. For each output port it takes the worst path at FF
(hold) and at SS (setup), and the reference pin, delay and credit of that path. The offset is the timer's
reference time less the reference register's early arrival (hold) or late arrival (setup). Sign-off's slack is the
flow's plus the offset for hold and less it for setup. Every stage report on extracted wires (``eco_start`` and
``final``) writes the table ``reports/STAGE.ports`` and the figures ``port_hold_wns_fast``,
``port_hold_wns_fast_signoff``, ``port_setup_wns_slow`` and ``port_setup_wns_slow_signoff``.

The lane's ECO (``flow/fft_lane/eco.tcl``) first moves each output delay by its offset, with the same clock and
reference pin, so that the router's timer reads the port budgets as sign-off does. The unchanged hold and setup
margins of 5 ps then apply at the outputs in sign-off's terms. The offsets are measured on the routed layout in
each run. The final stage reads the constraints again, so its figures give both readings. We chose this over a
repair aimed at single ports because the repair itself then sees sign-off's setup limit as well.

Results
-------

lane-12 is lane-11's routed database run again through the ECO and final stages with these changes. Sign-off ran
``--only timing`` on both layouts (lane-11 in the clean build of the release).

.. list-table:: Before and after, ps
   :header-rows: 1

   * - Figure
     - lane-11 flow
     - lane-11 sign-off
     - lane-12 flow
     - lane-12 sign-off
   * - Output hold at FF (flow as read, and in sign-off's terms)
     - -12.73 / +0.84
     - +0.06
     - -7.90 / +5.67
     - +6.21
   * - Output setup at SS (flow as read, and in sign-off's terms)
     - +5.86 / +29.15
     - +30.25
     - -5.42 / +17.87
     - +18.94
   * - Input hold at FF
     - +9.70
     - +10.48
     - +8.76
     - +8.19
   * - Input setup at SS
     - +18.01
     - +17.02
     - +35.80
     - +34.76
   * - Register paths, hold at FF and setup at SS (sign-off)
     -
     - +8.06, +36.17
     -
     - +8.06, +36.17
   * - Whole block, hold at FF
     - -12.73
     - +0.06
     - -7.90
     - +6.21
   * - Whole block, setup at SS
     - +5.86
     - +17.02
     - -5.42
     - +18.94
   * - Hold buffers
     - 366
     -
     - 356
     -

Every output now has at least 5 ps of hold at FF as sign-off reads it (``out_im[12]`` worst at +6.21 ps), and the
outputs' setup at SS stays at +18.94 ps or more. Sign-off's timing groups passed (8 of 8). The flow's own reading
of the outputs is now negative at both checks, as expected, so its whole-block figures at FF hold and SS setup are
set by the output ports and no longer compare with sign-off. The port figures in sign-off's terms do. The inputs
moved because the ECO sized the input buffers differently (``in_re[6]`` now has a ``BUFx2`` where lane-11 had an
``HB1xp67``), and they kept 8 ps of hold.

The layout and its check were made with::

    make BUILD=COPY COPY/fft_lane/final.def THREADS=3
    signoff run signoff/fft_lane.toml --only timing -j 3 --out OUT

with ``COPY`` a copy of lane-11's build folder, its stages up to ``route`` touched so that only the ECO and final
stages ran. Sign-off ran from a copy of the working tree whose ``build`` named that folder. A later rebuild of the
lane from synthesis with the committed flow gave the same final DEF byte for byte.

Limits
------

* The flow's reading in sign-off's terms counts from the flow's own reference register. Sign-off picks its register
  at each corner alone, and the two registers' arrivals differ. The flow read +0.84 ps where sign-off read +0.06 on
  lane-11, and +5.67 where sign-off read +6.21 on lane-12, so the reading may be off by up to about 0.8 ps either
  way.
* One ``-min`` and one ``-max`` value serve both corners, so in the ECO the moved ``-min`` value also applies to hold
  at SS and ``-max`` to setup at FF. Both keep ample slack there.
* A port driven from several registers would take the offset of its worst path. Each lane output has one register.
* Input ports were left as they are, since both timers read them alike.
* Sign-off's reading takes the early side of the reference for hold and the late side for setup, which is the
  favourable side at both checks. The top's flat timing is what covers the true reference at the top.
* The whole sign-off of lane-12 and the top built on its views (top-31) are in ``runs/release.rst``.
