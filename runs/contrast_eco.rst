CONTRAST flag as a functional ECO on the routed top (release 1.2)
=================================================================

Release 1.2 adds the CONTRAST flag (STATUS[6], CTRL[4] IRQ_CONTRAST_EN) to release 1.1's routed top without
touching its RTL, benches or flow. The RTL change is ``eco/contrast/rtl.patch`` and the bench change
``eco/contrast/bench.patch``; make applies both to a copy under ``build/uakari_pre_contrast/src``. The layout change
is a scripted ECO on release 1.1's ``build/uakari_pre/final.odb`` (``eco/contrast/layout.mk``). The design has no
spare cells, so every layer may change. The lanes and the filter are not touched.

The patch
---------

The input stage keeps the largest and the smallest pixel of the tile before the ceiling and limits both by the
tile's ceiling once the tile is in. Since the ceiling is the same for every beat of a tile, this equals the largest
and smallest clamped pixel. Each pipeline stage makes one 16-bit comparison, split into byte halves: pairs of pixels,
then the beat, the running tile figures, the ceiling, 18·m, and the flag, which settles six cycles after the last
beat. The sequencer pulses ``contrast`` in the cycle in which it pulses ``dark``, and the register file takes it as
STATUS[6] exactly as DARK.

Synthesis of the patched copy gives 191 new registers. ``eco/contrast/cone.py`` then finds the registers of the
frozen netlist whose data inputs change. A register counts as changed when its cone reads a new register, or when
its inputs differ between the two netlists on 65,536 random assignments of the cones' inputs, which are named by the
registers, ports, blocks and named cells that drive them. Random values alone seldom meet a full address decode, so
the first test is what finds the read data bits of the new fields. Three registers changed: ``irq_core`` and the
read data bits 4 and 6 of the register handshake. Their cones and those of the new registers hold 745 gates, so the
patch is 936 cells. The three changed registers' old cones held 40 synthesized gates, and 20 cells were swept from
the database (14 gates and 6 of the layout's buffers). The signoff ``equiv`` and ``rtl`` checks then prove the ECO'd
netlist equal to the resynthesized one and to the patched RTL.

The ECO's targets were set from the patch's 936 cells:

==================  =====  ==================================================================================
Figure              Goal   Derivation
==================  =====  ==================================================================================
cells_added         1872   the patch, and at most one repair buffer or delay cell for each of its cells
cells_removed       60     the changed registers' 40 old gates, and half as many again for the layout's buffers
cells_moved         2      the two start cells that the repair resized and legalized where they grew (see below)
nets_rerouted       3744   four nets per patch cell: its own 1.3, the repair's, and the router's reroutes around them
==================  =====  ==================================================================================

They were written down after trials contrast-1 to contrast-5, whose patch held 932 cells, had been run, so they
are not blind to those trials' figures (1,672 cells added and 2,802 nets rerouted in contrast-4).

The goal on moved cells was first ``cells_moved - cells_resized`` at most 0. It read −9 on contrast-12 (2 moved, 11
resized), so it would have passed with up to nine unresized start cells moved, and only ``frozen`` showed that none
had. Since release 1.2.1 it is ``cells_moved`` at most 2. The repair puts every cell that keeps its master back in
its start place, so a start cell moves only when the repair gives it a larger footprint and the legalizer makes room:
in contrast-12 and contrast-13 that is ``hold186250`` and the core reset synchronizer's test select, both named under
``[frozen] except``. Any other start cell that moves makes a third, and a resized cell that moves in place of one of
those two fails ``frozen``. The bound was set after contrast-13 had run. On a copy of contrast-13's DEF with one more
inverter (``_19258_``) moved by one site, ``signoff run signoff/uakari_pre_contrast.toml --only frozen,goals`` failed
the goal (``cells_moved: 3 (at most 2)``) and ``frozen``'s placement item; the old formula read 3 − 13 = −10 there
and would have passed.

Placement and clock
-------------------

The patch stage removes the fillers, creates the cones' cells, connects the changed registers' new inputs and sweeps
the gates that fed only their old ones. Each new cell starts at the mean of the cells on its nets, and the global
placer spreads them from there with every start cell locked, to a density of 0.40 and off the 6 µm under the store
macros. The new flops are scan flops of the same drive, and join the clk-domain chain after the nearest scan flop
whose output feeds the next flop's scan input directly (after ``u_input.gen_entry[2].stored[29]``, on chain 0, which
grows from 2,834 to 3,025 flops). Each takes the scan enable net of the nearest old scan flop whose net is below
the enable tree's fanout of 24, and its clock from the nearest leaf buffer of a register branch, with at most 12
new sinks on a leaf. The patch writes the chain record that the scan flush checks the traced chains against.

The 936 new cells lie at a median of 8.9 µm from their farthest fan-in driver, 90% within 25.4 µm, and at most
142.6 µm (a gate of the read data cone, between the register file and the new status bit). 1,191 nets were new or
changed. The new flops hang on 27 leaves, mostly of ``u_lane1``'s register branch, whose tap also clocks the beat
register that they read.

The routes keep off the clock trunk. In contrast-4 the ECO's wires beside the trunk in the band added 1.4 fF to its
west branch and 1.7 fF to the riser, and every arrival behind them moved by about 6 ps: the store clock pins reached
476.8 ps against the plan's window of 450 to 475 ps. ``eco/contrast/trunk_guard.py`` now puts routing blockages on
the four tracks on each side of each trunk wire on M6 and M7, and on the layers above and below over its width,
wherever no wire uses them. They are removed again once routed. Coupling to the trunk is then back to release 1.1's
(2.81 against 2.88 fF on the west branch, 7.02 against 7.09 fF on the riser), but new M3 crossings and M4 runs under
it added about 1.2 fF of ground capacitance to each, and the store pins ended at 475.4 ps in contrast-12. Blocking
M4 as well left spacing faults between old wires and the blockages, and keep-outs for new cells along the trunk left
a gcell edge over; both were dropped.

``make trunk-neighbours-uakari_pre_contrast`` (``eco/contrast/trunk_neighbours.py``) lists, net by net, how the
length of every other net's wires on the footprint of the riser (``clk_riser_net``) and of its west branch
(``clk_west_net``) changed from release 1.1's top, on the other layers and within four tracks beside them. In
contrast-13 (``runs/contrast_trunk_neighbours.rst``) the riser gained 20.5 µm under it on M2, 20.7 µm on M3, 22.0 µm
on M4 and 0.4 µm on M5, and the west branch 21.3, 20.4, 25.0 and 0.2 µm, nothing beside either on M6. The largest
single runs are scan enable and new cone nets on M4 (up to 5.8 µm) and old nets that the ECO routed again, some of
which also left (up to 4.2 µm less). In the final stage's extraction the riser's total capacitance grew from 28.73
to 30.08 fF and the west branch's from 11.78 to 12.76 fF (contrast-12). So the capacitance comes from some 60 short
runs of a hundred nets two to four layers down, not from a few wires that a rule could move; release 1.1 had itself
left the store pins only 0.1 ps inside their window, so even taking all of it off would leave no margin. The lever
taken is the store branch: see the store window below.

Repair
------

The repair stage extracts the patched routes and makes release 1.1's ECO repairs without the clock pad trims, since
the tree is frozen: slew and load with ``test_mode`` free, hold in both modes, setup, hold again, with 5 ps of hold
and 5 ps of setup in hand. Cells that kept their master go back to their start places before the new and resized
ones are legalized. One scan input that the repair left (RSZ-0064) gets a delay cell of its own. Violations left by
the detailed router are routed again as in release 1.1's ECO stage.

Store window. Before the repair, the stage measures each store pair's macro clock pins and its lead, nominal at SS,
against the plan's windows (pins 450 to 475 ps from the engine pin, lead 35 to 50 ps ahead of the mean of the
pair's own registers). A pair that leaves either gets its store chain (its pads and its store buffer) trimmed by
flavour swaps, which keep each cell's footprint and so move no wire. Of the swaps of one cell, else of two, that put
both figures inside their windows, the one whose macro mean lies nearest the middle of what both windows allow is
kept. Pair 7 started at 474.0 to 475.4 ps with a lead of 44.5 ps; one pad from RVT to LVT alone gives 466.6 to 467.9
ps and a lead of 51.9 ps, past 50, so the stage took its first pad from SLVT to LVT (+3.9 ps) and its second from
RVT to LVT (−7.4 ps): 470.4 to 471.8 ps, lead 48.1 ps, against a middle of 471.8 ps. The swaps are in
``reports/store_trim.txt`` and under ``[frozen] except``; the rest of the tree is unchanged. The repair that follows
sees the store's new clock, and every window, the leads and hold were checked again on the final layout.

==========================  ==================  ============================  ====================
Figure                      top-32 (1.1)        contrast-12 (1.2)             contrast-13 (1.2.1)
==========================  ==================  ============================  ====================
Setup, sign-off             +14.4 ps            +10.4 ps                      +10.5 ps
Hold, sign-off              +4.2 ps             +5.1 ps                       +5.1 ps
Flat setup / hold           +19.4 / +3.9 ps     +10.4 / +5.1 ps               +10.5 / +5.1 ps
Cells (top)                 35,926              37,460                        37,460
Hold buffers                7.89%               8.14%                         8.14%
SLVT share (top)            2.46%               2.44%                         2.44%
Insertion, SS, every sink   461.4 to 526.2 ps   463.9 to 529.2 ps             463.9 to 529.3 ps
Skew, both levels           64.8 ps             65.3 ps                       65.4 ps
Budget windows met          7 of 7              6 of 7 (store pins 475.4 ps)  7 of 7 (473.8 ps)
Store clock leads           40.2 to 46.1 ps     40.2 to 46.1 ps               40.2 to 48.1 ps
DRC, LVS                    clean               clean                         clean
==========================  ==================  ============================  ====================

contrast-13's ECO added 1,554 cells (936 of the patch, 154 repair buffers, the rest hold buffers and one delay
cell), removed 20, resized 13 (two of them the store pads) and moved 2 of those; 2,492 nets were routed again, as in
contrast-12. Its sign-off figures are from the whole ``--record`` run of ``runs/release_1_2_1.rst``; power and IR
drop likewise.

At the patch's start the extracted timing read −122.4 ps of setup (the new stages' first cells unbuffered) and
−17.1 ps of hold at FF.

Trials
------

``runs.csv`` rows contrast-1 to contrast-13. What each found:

* contrast-1: averaging pulled the cones onto one spot in the band, and legalizing moved 641 cells up to 64.5 µm;
  the global routes ended seven gcell edges over. The global placer now spreads the new cells.
* contrast-2: with two comparisons per stage the beat stage read −153.4 ps, 788 ps of logic behind a beat register
  clocked 57 ps later than the new register. The release ECO's 20 ps setup margin also rebuilt old paths that
  sign-off passes with 14 ps (591 resized cells). Now one comparison per stage and 5 ps of margin.
* contrast-3: new flops on the taps that clock most of their module's old registers reached leaves 154.7 µm away,
  and their clock wires left five gcell edges over; the nearest leaves left one edge over right under the store
  macros, where three tracks remain. New cells now keep 6 µm away from the macros.
* contrast-4: the repair's own legalization had moved three cells that kept their master by a site; frozen placement
  failed on them. Such cells now go back to their start places. Insertion met 4 of 7 windows (trunk coupling).
* contrast-5: trunk guard on two tracks and the layers above and below: 6 of 7 windows, 529.4 ps at most.
* The bench patch found CONTRAST set only by pixels in the last four rows: the running figures restarted on the
  beat's first flag, which marks each lane frame. They now restart on the tile start.
* contrast-6: a scan input of a new flop stayed 6.9 ps short of hold at FF; the repair stage now gives such register
  pins a delay cell. Applied to output ports as well (contrast-7), it read this timer's port hold, which differs from
  sign-off's (``runs/lane_port_hold.rst``), and cost 24 ps of port setup; ports are now left out.
* contrast-8: at most 4 new sinks a leaf sent flops to leaves 173 µm away: insertion 554.3 ps, skew 88.5 ps and 739
  hold buffers. Back to 12.
* contrast-9 and contrast-10: the trunk's own wire had kept the guard off the first track beside it; with that fixed,
  two and four tracks gave store pins at 475.2 and 475.4 ps.
* contrast-11: blockages on M4 under the trunk left two or three spacing faults against old wires, and placement
  keep-outs along the trunk one gcell edge over; both stopped before the final stage.

* contrast-12: contrast-10's scan flush failed, since it checked the traced chains against release 1.1's chain
  record (3,025 flops on chain 0 against 2,834), and the floorplan and scan rules failed on a scan enable net that
  the nearest-flop choice had grown to 43 loads. The patch now writes the ECO'd top's own chain record and keeps each
  enable net below the tree's fanout of 24. contrast-12 is the layout of release 1.2.
* contrast-13: the store window trim in the repair stage (pair 7's first two pads to LVT); store pins 463.9 to
  473.8 ps, all seven windows met. The patch stage is contrast-12's, unchanged. contrast-13 is the layout of
  release 1.2.1.

What is open
------------

Nothing of the ECO is listed in ``signoff/pending``. Pair 7's lead, 48.1 ps, is the nearest of the eight to its
window's edge, and the ECO's wires under the trunk stay (see above). The write-up above reads the extraction of the
final stage, which is sign-off's own (``runs/extraction.rst``).
