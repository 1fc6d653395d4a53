CLAMPED as a metal-only change on the routed top (release 1.4)
==============================================================

Release 1.4 adds STATUS[7] CLAMPED and CTRL[5] IRQ_CLAMPED_EN (see `Interfaces <../doc/interface.rst>`__) to
release 1.3's routed top, top-44, with the top's spare cells and new wires alone. The RTL change is
``eco/clamped/rtl.patch`` and the bench change ``eco/clamped/bench.patch``; make applies both to a copy of ``rtl/``,
``tb/`` and the top's description under ``build/uakari_pre_clamped/src``, and ``rtl/`` and ``tb/`` stay release
1.3's. The layouts of lane-13 and filter-12 are not touched, and every cell of top-44 keeps its master and place, so
only metal and via masks change.

The logic that differs
----------------------

``eco/clamped/points.py --difference`` compares the synthesis of release 1.3 with that of the patched copy, register
by register, on 4,096 random assignments of register outputs and ports (address bits drawn mostly 0 so that the
register decodes are reached). It finds the two new registers, ``u_control.u_reg_file.status[7]`` and
``ctrl[5]``, and three registers whose data input changes: ``irq_core`` and the acknowledge's read data bits 5 and 7.
No other register differs (``reports/difference.txt``).

Every flop of the top has an inverted output only (QN), so the change is written on the flops' QN nets. The
functions below are mapped by hand onto the group mix in ``eco/clamped/change.tcl``; the nets of top-44 that they
read are found by their logic function, not by name (``points.py``), and so are the four pins that move to new nets.

.. code-block:: text

    status[7] next   = apb_reset_n & (clamped_q[0] | clamped_q[1] | clamped_q[2]
                                      | (status[7] & !(status_write & write_data[7])))
    ctrl[5] next     = ctrl_write ? apb_reset_n & write_data[5] : apb_reset_n & ctrl[5]
    irq_core         : irq_quiet becomes irq_quiet & !(status[7] & ctrl[5]), inside the old reset term
    read data bit 7  : read_data_7 | (status word & status[7])
    read data bit 5  : read_data_5 | (ctrl word & ctrl[5])

``irq_quiet`` is the existing net that is 1 while none of DONE, DARK and CONTRAST is set with its enable, so the new
term enters ``irq_core`` under the same APB reset as the others. The read data of bits 5 and 7 leaves the register
file's multiplexer by the word decodes and runs about 60 µm east to the acknowledge register's data gate. The OR of
each bit stands by the multiplexer, and a spare BUFx4 drives the old wire to the gate in place of the multiplexer's
own cell, so the read path gains two gates and no wire.

Goals
-----

The goals of ``signoff/uakari_pre_clamped.toml`` were committed in b79d4d2 at 23:50:33, before the first start of
the change's stage (which failed on a script fault before touching the database, see Trials). They follow from the
change itself. A metal-only change adds, removes, resizes and moves no cell, so each of ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` is at most 0. The nets that must be routed again are the
change's: with the first table's 14 cells, 14 new nets (one for each new cell's output), at most 17 nets of top-44
that its functions read or whose pins move, the clock leaf that takes the two flops and the two scan links and scan
enable nets that they join (at most 2 each, 6 in all) and the tie nets of the groups that give up cells (at most 5).
That is 42, and the goal is ``nets_rerouted`` at most 50, with 8 more for a role whose nearest net differs from one
cell to the next. The final table has 18 cells, and the change routes 40 nets again: 18 new, 16 of top-44's logic
nets, the two scan link nets, one clock leaf, one scan enable net and two tie nets (``reports/spare_eco.txt``). The
router also moves short stretches of four signal nets beside the change where they reach their pins, so 44 nets
differ from top-44. The goals were not changed after the first trial.

The mapping
-----------

``eco/clamped/spare_eco.tcl`` places each cell of the table in order. A free spare has every input on its group's
tie net and an open output. A cell may take one within 80 µm of its place, which is the mean of the start pins that
it connects to (the drivers of the nets that it reads and the pins that move to its output). The flops take the
nearest. Every other cell takes, of the spares within reach, one whose group leaves the fewest registers without a
complete, unused group within 60 µm, and of those the nearest, so the change fills the groups that it has opened
before it opens another. The 80 µm follow from the slew limit: in the trials every x1 spare that drove a wire of
115 µm or more broke the 320 ps limit at SS, and those up to 74 µm kept within it. The distances below are
Manhattan, from the cell's centre to its place and to the farthest start pin on its nets.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cell
     - To its place (µm)
     - Farthest start pin (µm)
   * - status[7] register
     - ``spare_band_4_flop_0``
     - 21.5
     - 8.8
   * - ctrl[5] register
     - ``spare_band_4_flop_1``
     - 21.9
     - 8.6
   * - CLAMPED kept, inverted (AO22)
     - ``spare_band_4_mux_0``
     - 22.6
     - 29.8
   * - clamped_q[2] or kept (NAND2)
     - ``spare_band_4_nand2_0``
     - 20.5
     - 21.1
   * - status[7] next, with reset (AO22)
     - ``spare_band_4_mux_1``
     - 20.6
     - 53.0
   * - ctrl[5] next, inverted (AOI22)
     - ``spare_band_4_aoi22_0``
     - 19.0
     - 21.1
   * - ctrl[5] next (INV)
     - ``spare_band_4_inv_0``
     - 17.0
     - 0.0
   * - read data bit 7 with its term (OAI22)
     - ``spare_band_4_oai22_0``
     - 18.5
     - 50.5
   * - read data bit 7 driver (BUFx4)
     - ``spare_band_4_buf_1``
     - 53.6
     - 53.6
   * - CTRL read term (NOR2)
     - ``spare_band_4_nor2_0``
     - 15.8
     - 17.6
   * - read data bit 5, inverted OR (NOR2)
     - ``spare_band_4_nor2_1``
     - 17.3
     - 17.3
   * - read data bit 5 (INV)
     - ``spare_band_4_inv_1``
     - 17.2
     - 0.0
   * - read data bit 5 driver (BUFx4)
     - ``spare_band_4_buf_0``
     - 51.7
     - 51.7
   * - clamped_q[0] or [1] (NAND2)
     - ``spare_band_4_nand2_1``
     - 21.7
     - 31.5
   * - ctrl[5] kept, with reset (NOR2)
     - ``spare_band_3_nor2_1``
     - 52.3
     - 52.3
   * - write_data[5], with reset (NOR2)
     - ``spare_band_3_nor2_0``
     - 44.8
     - 52.6
   * - irq term, inverted (OAI22)
     - ``spare_band_3_oai22_0``
     - 45.1
     - 45.1
   * - irq_quiet, new (INV)
     - ``spare_band_3_inv_1``
     - 45.4
     - 45.4

Eighteen cells of two groups are used: 14 of ``spare_band_4``'s 15 (its third flop is left) and 4 of
``spare_band_3``'s. The other 29 groups stay complete and unused. The moved pins are ``irq_core``'s AO221 inputs A1
and B1 (``_32026_``) and the A1 inputs of the read data gates of bits 7 and 5 (``_22066_``, ``_22051_``). A distance
of 0.0 marks a cell whose nets are all new.

With the two band groups in use, 608 registers of the top are more than 60 µm from a complete, unused group, the
farthest 91.0 µm (spare-cell check). Every group of the band from 1 to 6 is the only one within reach of some
registers, so any change that uses one of them leaves registers bare: ``spare_band_4`` alone leaves 111. The trials
below tried to keep the cover, and this is the best that met timing and the slew limit. It stands in
``signoff/pending``, and the next full layout should give the band two groups in each place.

Clock and scan
--------------

Both flops take their clock from ``clknet_leaf_8_clk_registers_pair_4_net``, the register file's leaf whose driver
is nearest (5.2 and 4.3 µm). It had 10 pins and has 12. Its extracted wire capacitance goes from 5.00 to 6.13 fF
(``final.spef``), and the two clock pins add 0.45 fF each at SS, so the leaf drives about 2.0 fF more. No other
clock net is routed again. Both flops join scan chain 1 (``scan_out[1]``) between two flops of that same leaf, so no
lock-up latch is needed: ``ctrl[5]`` after ``u_statistics.column_sum_max[1]`` and ``status[7]`` after
``u_sequencer.column_fits[12]``, ahead of ``column_fits[8]``. Each takes the scan enable net
``scan_en_tree_0_192``, the nearest one below the enable tree's fanout of 24. The chain record
(``reports/scan.chains``) counts chain 1 with 2,915 flops, and the scan flush runs on the ECO'd netlist with it.

Trials
------

Four starts of the stage stopped on faults of the script before any layout was written: a name pattern that did not
allow for the escaped brackets of the database's instance names, the spares' dont_touch hold (lifted for the change
and set again after it), a full scan enable net (the flop now takes the nearest enable net with room), and a chain
trace that followed a functional buffer tree to a stream output (it now searches breadth first for the next scan
input). Each trial below is a row of ``runs/runs.csv``; the flow's figures are its own extraction at SS (setup) and
FF (hold).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold (ps)
     - Result
   * - clamped-1
     - nearest spare of each kind; read data bit 5 through an inverter and an OAI22 of two groups 40 µm and more
       apart, the OAI22 of bit 7 in a third group
     - −137.9 / +3.1
     - ``acknowledge_read_data[5]`` misses setup at SS by 137.9 ps: the OAI22x1 drove 18.7 fF back to the data gate
       with a 322 ps slew, and the extra load on the STATUS decode net slowed every STATUS read
   * - clamped-2
     - nearest spare; read terms by the decodes, the OR (AO22) by each data gate
     - +4.0 / +0.6
     - timing as top-44, but three band groups in use leave 1,471 registers without a group in 60 µm (98.0 µm at
       most), and sign-off's electrical check finds 4 pins at 373 ps against the 320 ps slew limit (the CTRL read
       term's NOR2 drove 115 µm)
   * - clamped-3
     - every cell but the flops takes the group that keeps the cover best, at any distance
     - −308.3 / +2.6
     - the cover keeps all but 111 registers (64.1 µm at most, ``spare_band_4`` alone), but the read and CTRL write
       paths reach ``spare_strip_3`` and ``spare_band_7``, 130 to 200 µm away
   * - clamped-4
     - the read ORs by the multiplexer with spare buffers, CTRL's next state in an AOI22, so 14 cells fit
       ``spare_band_4``; the 4 cells that read only registers go to ``spare_strip_3``; the change's nets spaced at
       three times the layer's spacing
     - +1.2 / +2.6
     - 111 registers bare, but the wires to ``spare_strip_3`` run beside the clock root's rise and the band's trunk
       and delay the east branch by 2.9 ps at SS. Wider spacing, and ``spare_band_7`` in place of
       ``spare_strip_3``, overflowed the global routes
   * - clamped-5
     - as clamped-4, with blockages beside the clock trunk in place of the spacing (``trunk_guard.py``, in 2c0de91)
     - +3.6 / +0.8
     - clock arrivals as top-44, but 12 pins over the slew limit at SS (371.9 ps at most) on the x1 wires of
       130 µm to ``spare_strip_3``
   * - clamped-6
     - as clamped-5, with a reach of 80 µm for every cell
     - +4.2 / +0.5
     - the 4 register-only cells take ``spare_band_3``: 608 registers bare (91.0 µm at most), timing, clock
       arrivals and slew as top-44; but sign-off counts 84 nets routed again against the goal of 50: the router
       moved short stretches of 44 other nets, five clock nets among them, out of the tracks that the blockages
       held
   * - clamped-7
     - as clamped-6, without the blockages, which the reach makes needless since no wire runs to the strip
     - +4.2 / +0.6
     - the final layout: 608 registers bare, timing, clock arrivals and slew as top-44, and the new paths keep at
       least +90.9 ps of setup at SS and +34.9 ps of hold at FF in both modes (``reports/new_paths_*.txt``). The
       stage routes its 40 nets again and the router moves 4 signal nets beside the change at their pins, so 44
       differ from top-44. A hold (dont_touch) on every other net during routing changed nothing

Equivalence
-----------

Sign-off's ``equiv`` (against the patched copy's synthesis) and ``rtl`` (against the patched RTL) pass on clamped-7
in the recording run, with the spare flops matched to ``status[7]`` and ``ctrl[5]`` by their behaviour; the same
checks of release 1.3's configuration pass on top-44 against ``rtl/``. ``points.py --check`` compares the data inputs
of the five changed and new registers with the patched synthesis on 16,384 assignments (equal) and fails when the map
exchanges the two spare flops. eqcheck, run as CI runs it on the lane (``make equiv-uakari_pre_clamped``), gave no
answer on the routed top: INCONCLUSIVE (exit 2) in replace mode on clamped-7 and, the same way, on top-44, and again
on clamped-7 in reset mode with ``rst_n`` and ``presetn`` named, after its 900 s budget. Its hints from synthesis are
left out because they hold the partitions as undefined modules, and the lock-up latches and spare flops have no
partner in the RTL.

Before and after
----------------

Sign-off on top-44 comes from its whole recording run, on clamped-7 from its own (``runs/signoff.csv``); own checks
on each top's flow extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - top-44
     - clamped-7
   * - Setup slack, sign-off
     - no negative slack at SS
     - +33.4 ps
     - +33.0 ps
   * - Hold slack, sign-off
     - no negative slack at FF
     - +8.7 ps
     - +8.7 ps
   * - Flat timing across both levels (setup / hold)
     - no negative slack
     - +37.5 / +4.3 ps
     - +37.5 / +4.6 ps
   * - Insertion, every flop and macro clock pin
     - at most 595 ps
     - 468.2 to 526.1 ps
     - 468.8 to 526.9 ps
   * - Skew through both levels
     - at most 100 ps
     - 57.9 ps
     - 58.1 ps
   * - Budget windows of the plan
     - 7 of 7
     - 7 met (store pins 474.3 ps)
     - 7 met (store pins 474.4 ps)
   * - Store clock lead
     - 35 to 50 ps
     - 37.3 to 43.5 ps
     - 37.4 to 43.5 ps
   * - Clock-path slew
     - at most 60 ps
     - 54.3 ps
     - 54.3 ps
   * - Hold buffers, buffers of every kind
     - under 10% (4%), 28%
     - 0.73%, 11.75%
     - 0.73%, 11.75%
   * - SLVT share
     - at most 32%
     - 2.82%
     - 2.82%
   * - Static IR drop
     - 2.5% at the top
     - 2.26%
     - 2.26%
   * - Power, sign-off
     - (release 1.3 goal at most 248 mW)
     - 208.4 mW
     - 208.4 mW
   * - Cell area
     - (release 1.3 goal at most 5,000 µm²)
     - 3,961.1 µm²
     - 3,961.1 µm²
   * - Spare groups complete and unused; registers beyond 60 µm
     - every register within 60 µm
     - 31; 0 (41.7 µm at most)
     - 29; 608 (91.0 µm at most), pending
   * - Chain 1 flops
     -
     - 2,913
     - 2,915

Not checked: the change was not simulated at gate level beyond sign-off's ``gatesim`` of the bench's runs, the
probe runs (clamped_collision) run on RTL only, and power rests on the bench's activity, which does not toggle the
new bits often.
