Engine top from placement to GDS
================================

The top runs the common stages after its own clock stage: global routes with repair on them, detailed routes,
an ECO on the routed database (``flow/uakari_pre/eco.tcl``), then fill, the final database, extraction and the
GDS merge with the partitions' layouts. The store macros have no layout in the kit and stay empty cells in the
GDS. Runs top-9, top-10 and top-15 to top-20 in ``runs.csv`` decided the settings below; top-15 on is on the
partitions' routed views (LEF and slow, typical and fast Liberty from their final databases).

Placement regions (top-9, top-10)
---------------------------------

The placer draws the pair-channel registers and the lane input registers towards the band's centre. Regions
that kept each pair's registers in its channel and each partition's input registers in the band above it left
the band's own logic no room, and the write-data broadcast missed badly::

    -237.6 u_store.write_data_q[99] -> u_store.gen_pair[7].u_pair.write_data_q[99]
    setup -259.8 ps, cell area 6,994 um2, fullest 1% of the routes at 2.5 of the target

Strips of ten rows along each partition's north edge held only the input registers and met setup at placement
(+43.9 ps, 4,513 um2), but after routing the tag and valid bits of the store's words, which select every lane's
input multiplexers, ran from the band's centre to both ends of the row and missed by 23 ps where the free
placement met by 12 ps. The final flow places freely; the taps reach their registers wherever they stand.

Routing settings (top-15 to top-18)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers (% of cell area)
     - Global route overflow
   * - top-15
     - routed partition views
     - -8.5
     - +4.4
     - 8.06
     - 26 edges over the reduced capacity
   * - top-16
     - hold closed in the ECO on extracted wires, shift mode included
     - +0.05
     - +5.2
     - 4.28
     - 26 edges
   * - top-17
     - lane scan ports under their lanes, smallest buffer barred, a tenth kept back
     - -23.5
     - +4.0
     - 4.24
     - 0
   * - top-18
     - free placement, a twentieth kept back
     - +11.8
     - +4.0
     - 7.34
     - 0

Each lane's pair of scan ports now stands under its lane on the south edge: from the ports beside the clock the
chain input to lane 3 crossed 300 um and missed by 128 ps. Repair on the global routes strung chains of eight
BUFx2 on the long band nets (250 ps on ``u_shift.out_valid``), so the top's repair starts at BUFx3 (the ports
take BUFx3 too). With the kit flow's quarter of each layer kept back the global routes ended 26 tracks over the
reduced capacity along the filter's pins, though with free tracks; with a twentieth they end with none, and
the detailed routes have no violation.

The stages before the ECO mend only hold misses beyond 15 ps: their estimates put the taps' branches apart by
other amounts than the extracted wires do, and in top-15 they left 8% of the cell area in hold buffers. A first
ECO with the shift mode's scenes but no parasitics on them put in 4,879 buffers for shift paths that the
extracted wires time at -3.7 ps; with the same SPEF on those scenes the ECO adds 2,400.

First whole sign-off run (top-18)
---------------------------------

``signoff run signoff/uakari_pre.toml`` on top-18 passed lock, design, bench, coverage, mutants, size and goals
(1 of 1: ``bench_tile_cycles`` 16,050), and every layout and timing check apart from the stale ``*:`` rows of the
pending list: placement, macros, grid, routing, DRC, LVS, parasitics, corners, clocks, electrical, SDC and
setup and hold in the functional mode at SS, TT and FF. It failed on::

    fail drop/VDD: 3.6274 % (at most 2.5), 25.4 mV at u_store.gen_pair[0].u_pair.read_data[104]$_DFF_P_ (22.923, 229.23)

The drop grows from the south edge to the north, where the store's sixteen 5 mW macros stand. A power-grid
analysis of the macros alone on the same grid, fed along the M9 straps, gave 3.7%: M8 every 40 um left the
current from M9 a long way along M7. With M8 every 20 um the same analysis gave 1.2% (with M7 every 8.64 um as
well, 0.9%, at a cost in M7 tracks over the partitions that the top needs for its signals).

Final run (top-20)
------------------

top-19 added M8 every 20 um. Its sign-off run was stopped a minute in, when the partitions' next routed runs
wrote new views and layouts (the filter now 97.944 um wide, the lane's scan input slower). top-20 is the top built
again from the floorplan on those views. From ``build/uakari_pre/reports/final.figures`` and a session on the
final database with both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / FF
     - -83.7 / +171.7 ps
   * - Hold WNS, func and shift, SS / FF
     - +22.9 / +4.9 ps
   * - Lane outputs to filter inputs, hold at FF
     - +188.8 ps, no buffer needed
   * - Hold buffers
     - 4,110 cells, 255.4 um2 of 5,069.8 um2 (5.0%)
   * - Store macro inputs with hold buffers
     - 17 buffers
   * - Global route overflow
     - 0
   * - Detailed route violations, antenna violations
     - 0, 0
   * - Utilization
     - 63.5%

The setup misses are the scan inputs of the partitions' chains, worst ``scan_in[3]`` to ``u_lane0/scan_in[0]``:
the port keeps half the period as input delay, the wire to the lane takes 95 ps, and the lane's new view asks for
the scan input 114 ps before its clock pin, where its own constraints leave it 180 ps for the whole inner path.
In the flow's own timing the output stream's registers follow, by up to 12.5 ps; sign-off's extraction met them.

Sign-off of top-20
------------------

``signoff run signoff/uakari_pre.toml --out build/signoff_uakari_pre`` ran whole after both partitions' own runs
had passed on the same layouts: ``SIGNOFF FAIL``, 23 checks passed, among them placement, macros, grid, routing,
DRC (no marker beyond the stock blocks'), LVS, power (252 mW), IR (2.27% against the top's 2.5%), clocks (skew
46 ps, latency 511 ps, port skew 17 ps, slew 31 ps at TT), electrical, equivalence, RTL, structure, levels and
mutants. What it left open::

    slack      setup/func/SS -92.7 ps, scan_in[3] to u_lane0/scan_in[0]; 5 of 14031 endpoints
    crossings  reset/rst_n: rst_n reaches u_input.gen_entry[0].u_gate.u_icg.ENA ... and 452 more
    crossings  other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
    gatesim    all-ones start (synthesized and final netlists) and seed 2 (final): output beat with no tile expected

Hold passed at every corner in both modes (+1.3 ps at FF, sign-off's figure), and the shift mode's setup met
once the shift constraints held both resets inactive. The crossing miss and the all-ones gate-level miss come from
the synthesized netlist as well; the seed-2 miss is the final netlist's alone and is not diagnosed.
``runs/signoff.csv`` has no row for the top until a run passes.

Overflow left by the repair's global routes (top-26, top-27)
------------------------------------------------------------

The global routing stage routes twice, once from the tree and once more incrementally after the repair on the
global routes. The router reports an edge that ends over the adjusted capacity but still has free tracks as
information only and carries on, and it writes the congestion report only when such an edge remains. top-26's
repair left one::

    violation type: Horizontal congestion
        comment: capacity:10 usage:11 congestion:1
        bbox = (191.5200, 225.1500) - (192.0900, 225.7200)

and the stage went on to detailed routing, which was clean. The stage comment said that an overflow stops the
flow, but nothing checked it. The global routing and ECO stages now clear each congestion report before their
global routes and stop when one is written. On the lane's tree database with a 0.93 layer adjustment the stage
stopped (46,558 edges over, the report listing its first 20,000), and with the lane's own 0.05 it went on.

top-27 ended with no such edge. Its global routing stage, run again from its clock tree database in a scratch
folder, wrote no congestion report and gave a byte-identical database, and its ECO wrote none either (the
reports in its build folder are top-26's). The partitions' runs lane-10 and filter-10 wrote none at any stage.

With the stop in place (commit 184903b) all three levels were built again from synthesis. Every stage passed it,
and the final DEF, GDS, netlist and SPEF of lane-10, filter-10 and top-27, and the partitions' LEF and Liberty
views, came out byte for byte as before, so the sign-off runs of those layouts stand.

Sign-off's extraction (top-27, top-28)
--------------------------------------

Sign-off extracts every level again from its final database. Its wires carry less capacitance than the layout
flow's extraction (in total 0.90 of the flow's figure on the lane, 0.91 on the filter and 0.94 on the top, a median
of 0.88 per net) and slightly more resistance (a median of 1.02 per net), so the long clock wires come out slower
and short data paths faster. Its SS, TT and FF files are one extraction. The flat checks had read only the flow's
SPEF. Run on sign-off's files for top-27, flat timing gave setup +18.2 ps and hold +4.3 ps, close to sign-off's own
+16.8 and +4.3 ps, but two of the plan's windows were missed::

    not met: engine pin to every top flop 487.2 to 533.2 ps (window 450 to 530)
    not met: flat, every sink 464.5 to 533.2 ps (window 450 to 530)
    CHECK store_lead FAIL leads 42.5 to 50.8 ps over 8 of 8 pairs (window 35 to 50 ps); pair 0 lead 50.3 ps; ...

The late sinks were capture registers of pairs 0 and 6, on single leaves of their gated trees that come well
behind the rest of the tree. ``make signoff`` now runs the flat checks on both extractions, and top-28 lowers the register aim
to 478 ps, the pair aim to 497 ps and the store lead to 39 ps.

Its first global routes stopped on one track over the adjusted capacity at the north edge (top-28a). With the two
rows under that edge removed, the overflow moved to an edge above a store macro (top-28b), where M6 is the only
free horizontal layer. The rows came back, and M6 now keeps no reserve for the detailed router (top-28c on). M6
carries 17% of its capacity over the die, and the detailed routes stayed clean.

On sign-off's extraction top-28c still put 24 of pair 0's capture registers at 540.8 ps. The ECO had taken a pad
step that moved that gate's mean from 484.2 to 505.5 ps against an aim of 497, and the leaf fed across 92 um from
its parent buffer came 13 ps behind the other leaves. Barring pad steps that end more than 3 ps past the aim for
every gate left pair 6's write registers at 489.3 ps, under the pair-channel window of 495 ps (top-28d), so the bar
holds only for the capture gates, whose registers follow the macros. top-28 then met every window on both
extractions:

.. list-table::
   :header-rows: 1

   * - Flat check on top-28
     - Layout flow's extraction
     - Sign-off's extraction
   * - Insertion, all sinks
     - 459.1 to 517.8 ps
     - 463.1 to 526.5 ps
   * - Top registers (window 450 to 530)
     - 476.3 to 517.8 ps
     - 482.0 to 526.5 ps
   * - Store clock pins (450 to 475)
     - 459.1 to 468.5 ps
     - 463.1 to 472.2 ps
   * - Pair-channel registers (495 to 530)
     - 498.9 to 517.8 ps
     - 502.7 to 525.6 ps
   * - Skew over 22,631 sinks (at most 100)
     - 58.6 ps
     - 63.3 ps
   * - Store leads (35 to 50)
     - 39.5 to 44.8 ps
     - 40.1 to 47.1 ps
   * - Budget windows met
     - 7 of 7
     - 7 of 7
   * - Flat setup / hold WNS
     - +21.3 / +6.9 ps
     - +15.5 / +5.0 ps
   * - Lane to filter / same-tap hold at FF
     - +179.0 / +69.0 ps
     - +178.1 / +66.3 ps
