Floorplan and scan check on bad inputs
======================================

``scripts/check_floorplan.py LEVEL`` reads the placed DEF, the kit's and the partitions' LEF views and the level's
layout settings, and holds them to the floorplan and scan targets: utilization, macro keep-outs, pin edge and clock
midpoint, macro count, orientation and pin facing, the top's partition row, pair channels and partition channels of
at most 12 um, routing and supply layers, and chains traced from every scan input to its scan output (through
buffers, inverters and partitions) covering every scan flop, on the right clock, with each synchronizer's first
stage followed by its own second stage and never last.

To see it fail, two copies of the placed lane were edited under ``build/fft_lane/check_demo/``. In the first, the
64x64 was turned from R0 to MY (``FN`` in the DEF), which puts its pins against the east edge of the die::

    FAIL macro placement: unit\[0\].butterfly.u_butterfly.ram_line.u_ram.u_regfile MY, 0.00 um from the core
    edge, pins face E with 0.0 um of logic in front
    fft_lane: build/fft_lane/check_demo/turned_macro.def fails the floorplan and scan rules (1 failed)

In the second, the clock pin was moved to the south edge::

    FAIL pin edge: 79 pins, off the north edge: clk
    fft_lane: build/fft_lane/check_demo/moved_pin.def fails the floorplan and scan rules (1 failed)

Both runs exited with status 1. On the placed lane and filter as built, every rule passed (exit 0). The first
versions of the check also failed on the real lane: the chain tracer stopped where repair had put inverter pairs
between a flop and the next scan input, and the enable's fanout counted each buffer's own output; both were
corrected in the script, not in the layout.

The check does not simulate the chains, so the shift itself is left to the scan simulation.

Checks inside the flow
----------------------

The layout stages stop on a constraint that names nothing, an illegal macro, an unconnected supply pin and, from the
placement after scan on, an unconstrained endpoint (one that no path reaches with a required time, so that a pin
bounded only by ``set_max_delay`` passes, as at sign-off). Each was seen to stop a run:

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - What stopped the run
   * - constraints
     - the lane's constraints with ``set_false_path -hold -from [get_ports no_such_port]`` added
     - ``constraints name objects that do not exist: [WARNING STA-0366] port 'no_such_port' not found.``
   * - macros
     - the top's first floorplan, whose store macros were snapped above the core's top edge
     - ``illegal macros: u_store.gen_pair\[0\].u_pair.gen_bank\[0\].u_bank.u_macro lies outside the core``
       (all sixteen), mended in ``flow/uakari_pre/floorplan.tcl``
   * - supplies
     - the lane's power-grid database with one buffer added and no ``global_connect``
     - ``unconnected supply pin spare_buffer/VDD``, ``2 supply pins are not connected``
   * - endpoints
     - the lane's first global placement, whose scan inputs are still open
     - ``4181 unconstrained endpoints: advance_q$_DFF_P_/SI ...``
