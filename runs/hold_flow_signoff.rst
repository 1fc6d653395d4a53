Top-44 hold, flow against sign-off
==================================

On top-44 the flow's final report gives +0.56 ps of hold and sign-off +8.73 ps (FF, ``func``). The two figures
belong to different paths. The flow's worst hold path is the stream output ``m_axis_tdata[48]``, which sign-off reads
at +31.60 ps. Sign-off's worst is a store address path, which the flow's timer, run again read-only on the final
database, reads at +8.78 ps. So the timers agree on that path within 0.05 ps and part at the ports, where each port
delay counts from the clock arrival at a reference register (``at_mean_arrival`` in the constraints). This is the reading that ``runs/lane_port_hold.rst``
found on the lane. The lane's ECO corrects for it and the top's ECO does not.

The path
--------

``u_output.m_axis_tdata[48]$_DFF_P_`` (clocked from the output gate under lane 2's early tap) through its inverter,
output buffer and three hold buffers to ``m_axis_tdata[48]``, with the constraints' minimum output delay of -105 ps
against the reference register. Launch clock and data are the same cell for cell in both timers. The capture side
differs.

.. list-table:: ``m_axis_tdata[48]``, hold at FF, ps
   :header-rows: 1

   * - Term
     - Flow, final stage
     - Sign-off
   * - Launch clock at the flop (early, derate 0.95)
     - 274.23
     - 274.24
   * - Clock to output and data path to the port
     - 149.65
     - 149.64
   * - Data arrival
     - 423.88
     - 423.88
   * - Reference register
     - ``u_store.write_address[1]$_DFF_P_/CLK``
     - ``u_input.pixel_or[8]$_DFF_P_/CLK``
   * - Reference time taken
     - 321.10 (late, derate 1.05)
     - 279.27 (early, derate 0.95)
   * - Clock uncertainty
     - 8.00
     - 8.00
   * - Clock reconvergence pessimism
     - -10.78
     - 0.00
   * - Output delay (minimum -105)
     - 105.00
     - 105.00
   * - Required time
     - 423.33
     - 392.27
   * - Slack
     - +0.56
     - +31.60
   * - Parasitics
     - ``final.spef``, the flow's extraction
     - ``parasitics/FF.spef``, sign-off's extraction
   * - Derates
     - 0.95 / 1.05 on cells and nets
     - the same
   * - Corner and session
     - fast scene of a session with slow and fast
     - FF alone
   * - Libraries
     - the kit's NLDM FF views, partitions' fast views
     - the same, with sign-off's copy of the SEQ views
   * - Mode
     - ``func``, ``scan_en`` and ``test_mode`` held at 0
     - the same

Both extractions come from the same DEF with the same rules and via resistances, and the two SPEF files differ only
in their date line. Sign-off's copy of the SEQ views drops a ``when`` condition from the clock gates' falling
``CLK`` to ``GCLK`` arc, which no rising-edge hold path uses.

Cause
-----

Two terms make up the 31.04 ps, and both sit in the reference time.

.. list-table:: From the flow's slack to sign-off's, ``m_axis_tdata[48]``, ps
   :header-rows: 1

   * - Step
     - Slack
   * - Flow, as reported
     - +0.56
   * - Early arrival at the same register instead of late (-40.08) and no reconvergence credit (+10.78)
     - +29.86
   * - The same reference register in sign-off's timer, one FF session
     - +29.88
   * - Sign-off's own reference register at FF (early arrival 279.27 against 280.99)
     - +31.60

The first step is the reading of ``runs/lane_port_hold.rst``. For an output delay with a reference pin, the flow's
timer takes the register's late arrival less the reconvergence credit for hold, and sign-off takes its early arrival
with no credit. The flow already prints this step as the ``signoff`` column of ``reports/final.ports`` (offset 29.30
ps, +29.86 ps on this port). The second step comes from the choice of register. Sign-off times each corner in a
session of its own, so ``at_mean_arrival`` picks the register nearest the FF mean. The flow defines both corners in one
session and picks the register nearest the mean at both, which at FF lies 1.72 ps later than sign-off's. A one-corner
session on sign-off's inputs picked ``u_input.pixel_or[8]``, and a session with both corners picked
``u_store.write_address[1]``, as the flow did. The register also moves between stages. The ECO's repair counted
from ``u_store.gen_pair[6].u_pair.write_select_q[1]`` (offset 20.95 ps at ``eco_start``), and the final stage, which
reads the constraints again, from ``u_store.write_address[1]``.

The register choice acts on inputs as well, in the other direction. Both timers take the reference's early arrival
for an input's hold, so only the register differs, and sign-off reads every stream input 1.72 ps worse than the flow.

.. list-table:: Other paths at FF, ps
   :header-rows: 1

   * - Path
     - Flow
     - Sign-off
     - Sign-off's timer with the flow's register
   * - ``read_address_q[3]`` of pair 3 to bank 1's ``addr_in[3]`` (sign-off's worst)
     - +8.78
     - +8.73
     - +8.73
   * - ``s_axis_tdata[10]`` to ``u_input.gen_entry[2].stored[10]``
     - +11.15
     - +9.39
     - +11.11
   * - every ``clk`` output port (74), sign-off less flow
     -
     - +22.32 to +31.11
     -

Across the 74 ``clk`` outputs sign-off's slack lies 0.40 to 1.80 ps above the flow's ``signoff`` column, which
leaves out the choice of register. The 36 ``pclk`` outputs lie within 0.19 ps of it, since the two ``pclk`` registers
that the timers pick (``prdata[22]`` in the flow, ``write_data[24]`` in sign-off) arrive almost together.

Hold repair in the next full layout
-----------------------------------

No layout was changed. For the next full layout of the top we list:

* The top's ECO should move the output delays to sign-off's reading before its hold repair
  (``flow::align_output_budgets``, as ``flow/fft_lane/eco.tcl`` does), so that its 10 ps margin holds at the outputs
  in sign-off's terms. On top-44 the offsets are 20.6 to 29.3 ps on the ``clk`` outputs. 133 of the 402 hold buffers
  stand on the chains of the stream outputs (129 on ``m_axis_tdata``). How many of them would go was not measured.
* The offsets should count from the register that sign-off picks at FF alone, and the stream inputs should get the
  same correction, which the lane left out because its inputs differed by under 1 ps. On top-44 that is 1.72 ps on
  every stream port, against the inputs. Until then the input hold margin must cover it.
* The offsets should be taken on the database that the repair works on, since the register moves between stages.
* Sign-off's reading takes the favourable side of the reference. Outputs repaired to it keep less hold against the
  chip's fabric than today's. The hand-off read-back (80.0 ps of stream output hold at FF on release 1.3) must be
  run again on that layout. A port loses at most its sign-off slack above the margin (21.6 ps on
  ``m_axis_tdata[48]``), but this was not worked out port by port.
* Register and macro paths need no change as far as we compared them. Sign-off's worst path reads within 0.05 ps
  in both timers, but other register paths were not compared one by one.

Runs and what was not checked
-----------------------------

Every figure above comes from reports that were read or from our own timing sessions in ``build/hold_compare/``.
Sign-off was not run again. We read the flow's ``reports/final.timing.rpt``, ``final.ports``, ``eco_start.ports``,
``logs/final.log`` and ``eco.log`` of top-44, and sign-off's ``timing/func/FF`` (``sta.tcl``, ``sta.tsv``,
``hold.rpt``) and ``parasitics/SS.tcl`` with its SPEF files. Our sessions were the following:

* OpenROAD on sign-off's inputs (its database, libraries, FF extraction and the ``func`` constraints, one FF corner).
  It gave sign-off's worst hold to the picosecond (8.7284 ps) and the port and input figures above. A second run
  named ``u_store.write_address[1]`` as the reference register in a copy of the constraints.
* OpenROAD with slow and fast defined together, for the register that ``at_mean_arrival`` picks then. Its delays came
  out several ps below both timers' (launch clock 267.65 against 274.24 ps), which was not followed up, so only its
  choice of register is used.
* The layout tool's timer, read-only, on a copy of top-44's ``final.odb`` and ``final.spef`` with the flow's
  libraries and both corners. It gave the flow's +0.56 ps on the port and the flow's column of the other table.

The build folders of all three levels were rewritten by a concurrent rebuild while this was done. The copies of
top-44's final database and extraction were taken before, and ``final.v`` and ``final.def`` came back the same byte
for byte. In the session with both corners the FF views of ``XOR2`` and ``XNOR2`` carry ``A`` to ``Y`` arcs that the
SS views lack, and the flow's timer passes them by at FF. No compared path has such a cell, and their effect on
other paths was not measured. Setup at SS and the ``shift`` mode were not compared.
