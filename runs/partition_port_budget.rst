Partition port budgets
======================

The first whole sign-off runs of both partitions (lane-9, filter-7) failed hold at FF on every port path, and
worst on ``advance``, which drives the register file's ``ren_in`` in the lane and the RAMs' ``ce_in`` in the filter
with no register between (the read is issued with the next cycle's enable)::

    fft_lane        hold/func/FF  -107.1 ps  advance to ...ram_line.u_ram.u_regfile/ren_in, 37 endpoints
    paganin_filter  hold/func/FF  -111.3 ps  advance to u_table.gen_bank[4].u_bank.u_ram/ce_in, 228 endpoints
    both            output_hold/func/FF  -18 and -10 ps on almost every output

Cause
-----

The constraints gave each port path 180 ps inside the partition and 702 ps to the top. With the 59 ps minimum
port delay and the tree's OCV, which the timer does not credit as common path against the mean-arrival reference,
an input needed about 56 ps more delay at FF, and a macro enable about 150 ps with the macro's 50 ps hold. The delay
cells take two to three times as long at SS, and 180 ps left no room for them, so the flow's hold repair stopped on
setup. The top, on the other hand, drives these pins from its own registers on the partition's tap, and ``advance``
from a register placed beside the pin, so most of its 702 ps was idle.

Fix
---

The partition constraints now split the cycle by direction: an input keeps 380 ps inside (502 ps for the top),
``advance`` 520 ps (362 ps for the top), a lane output 220 ps and a filter output 260 ps. A lane output and a filter
input then leave the top 282 ps between them, against the band wires of the top-18 layout. The ECO stage of both
partitions repairs hold on the extracted wires with 5 ps of setup kept in hand, the filter's with a 10 ps hold
margin. The sign-off configurations carry the same budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-9
     - lane-10
     - filter-7
     - filter-8
   * - Setup WNS at SS (flow, extracted)
     - +7.1
     - +4.8
     - +4.7
     - +6.1
   * - Hold WNS at FF (flow, both corners in one session)
     - −106.5
     - −3.2
     - −111.2
     - +8.0
   * - Hold WNS at FF (one corner in OpenSTA, as sign-off times it)
     -
     - +8.8
     -
     - +8.0
   * - Hold buffers, % of cell area
     - 0.86
     - 1.11
     - 2.49
     - 4.98
   * - Utilization
     - 55.31%
     - 55.51%
     - 52.02%
     - 52.48%

The flow's session loads both corners and takes one reference register for the mean arrival, which reads the lane's
``out_valid`` 3 ps short; a session with the fast corner alone, as sign-off runs it, has no hold miss. Whole
sign-off runs on lane-10 and filter-8 follow in ``partition_signoff.rst``. The top has not yet been rebuilt on the
views of lane-10 and filter-8, so its figures are still those of the older partition views, and the top's share of
the lane-to-filter path (282 ps) is checked only by the top's next run.
