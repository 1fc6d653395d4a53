Extraction and clock measure against sign-off
=============================================

Sign-off extracts every level again from the DEF that the flow hands it, and its figures are the ones that count.
Until top-28 the flow's ECO, its final reports and the partitions' timing views read the router's own extraction,
and the top's clock aims were set in a measure of the flow's own. Both read differently from sign-off and from the
flat checks. This record covers the cause of each difference and what the flow does now.

Wire capacitance
----------------

On lane-10's final DEF the router's extraction and sign-off's gave (``spefcmp`` over 24,856 nets)::

    total cap flow 14064.4 fF, signoff 12603.0 fF (ratio 0.896); coupling flow 1777.6 signoff 5020.7
    per-net cap ratio median 0.876; resistance ratio median 1.022

Sign-off's extraction runs in OpenROAD (its ``parasitics`` folder holds the session): it reads the DEF with the
kit's LEFs, sets a resistance on each cut layer (V1 to V3 17.2 ohms, V4 and V5 11.8, V6 and V7 8.2, V8 and V9
6.3), picks the rules' first model with ``define_process_corner -ext_model_index 0`` and runs
``extract_parasitics`` with the kit's ``rcx_patterns.rules``. The router's extractor is an engine of its own. We
ran it with each of those settings and with the OpenROAD defaults for the coupling threshold (0.1 fF), the
coupling reach (10 tracks), the context depth (5) and the resistance limit (50 ohms), one at a time and all
together. None moved its capacitance by a femtofarad, and only a resistance option moved its resistance. The
difference lies in the engine, not in a setting.

The flow therefore extracts in an OpenROAD session with exactly sign-off's settings (``flow/lib/extract.tcl``,
called by ``flow::extract`` in ``flow/lib/common.tcl``): at the start of the ECO from the routed DEF, and in the
final stage from the final DEF. The views of the partitions are written on that extraction. On lane-10's final DEF
it reproduced sign-off's SPEF byte for byte (all but the date line).

With the same SPEF the flow's timer agrees with sign-off's. On top-28 at FF, with sign-off's SPEF read into the
flow's session, the worst hold was 4.98 ps against sign-off's 4.974 ps. The worst setup was the output port
``m_axis_tdata[17]`` at 9.16 ps against sign-off's 15.09 ps: the stream ports' delays count from the register
nearest the clock's mean arrival, and the flow, which loads the slow and the fast corner in one session, finds a
different register for that than sign-off does one corner at a time. Register-to-register paths agree.

Hold margin of the top's ECO
----------------------------

The top's ECO had kept 10 ps of hold in hand, of which about 5 ps covered the extraction difference. In top-28 the
repair ended at +10 ps, the final stage read +6.8 ps on the router's extraction and sign-off +5.0 ps. With one
extraction left, the margin covers only what routing and extracting the repair's buffers take back (3 ps in
top-28), and is now 5 ps. A probe of the new flow on top-28's placement (old partition views) ended at +5.3 ps
hold with 7.9% hold-buffer area, against +6.8 ps (flow) and 8.5% for top-28.

Clock measure at the top
------------------------

The flow's measure of a clock arrival was the midpoint of the derated early and late arrivals. At a store pair's
register in top-28 the flow's timer printed::

    DERATED  (clk ^) r 459.925:526.798
    NOMINAL  (clk ^) r 484.131:501.712

So without derates the early arrival is still 17.6 ps ahead of the late one, and OpenSTA on the flat design gave
the same two figures (484.153 and 501.693 ps). The kit's Liberty gives input pins a capacitance range
(``BUFx16f_ASAP7_75t_L`` pin A: ``rise_capacitance_range (1.64356, 2.25465)``), and both timers load the early
arrival with the low end of every range along the clock path. The flat insertion check reads the late arrival
without derates (501.7 ps here), so the midpoint came out 8.8 ps earlier. That was the whole of the offset: the
top with the partitions' views and the flat design gave the same late arrival to within 0.2 ps at 40 sampled top
registers, so neither the views nor the timer added to it.

The top's measure (``flow::nominal_arrival``) is now the late arrival over the late derate of 1.05, which every cell
and net of a clock path carries, and the aims are stated in the plan's windows directly. The partitions keep the
midpoint, since the port budgets count from the mean arrival, and their clock latency targets are unchanged.

Probe of the new flow (top-28's placement)
------------------------------------------

The clock stage, global and detailed routing, the ECO and the final stage ran on top-28's placed database with the
new extraction, measure and aims (tap 265, registers 488, pair channel 510, lead 42) and M6's reserve south of the
store. The global routes ended with no edge over. The ECO's store trims and the flat check on the same SPEF agreed
within a picosecond (pair 0: 466.3 ps against 465.4 to 465.6 ps). The flat check found::

    engine pin to each partition clock port     250 to 280  5      248.9  253.0  missed
    engine pin to every top flop                450 to 530  5607   474.8  526.8  met
    engine pin to the store clock pins          450 to 475  16     456.4  471.1  met
    engine pin to the pair-channel registers    495 to 530  1200   498.0  520.4  met

The trunk had stayed at 256.7 ps against its aim of 265, since its two pads left no step that came nearer, and the
partitions' clock pins come about 6 ps after the mean of all taps. The clock stage's trunk on OpenROAD's extraction
came out at 0.91 of its estimate, against the 0.94 that the stage assumed. The aims are now taps 274, registers
485 and pair channel 512, with an estimate scale of 0.91.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-28 (router's extraction, midpoint measure)
     - probe (OpenROAD's extraction, late measure)
   * - ECO hold margin
     - 10 ps
     - 5 ps
   * - Hold at FF, flow's final figure
     - +6.8 ps (sign-off +5.0 ps)
     - +5.3 ps
   * - Setup at SS, flow's final figure
     - +15.8 ps (sign-off +15.1 ps)
     - +10.0 ps
   * - Hold-buffer area
     - 8.5%
     - 7.9%
   * - Flow's register measure against the flat check
     - 8 to 9 ps early
     - within 1 ps (store trims)

The probe used lane-10's views, written on the router's extraction, and was not signed off.
