Tile, first route
=================

The first pass of the tile through scan stitching, clock tree, global and
detailed routing, the ECO stage (empty) and the final stage. Both chains were
stitched by location (1290 and 1291 flops). The tree has 141 buffers and
reaches 2583 sinks at 160 to 173 ps, with 12 ps of skew at the registers.
Repair behind the tree added 1055 hold buffers, most of them on input ports,
whose hold budget starts at the mean clock arrival with 0 ps.

Global routing ended with 419 tracks above the adjusted capacity and none
above the full one, the tightest gcell at 110% of what detailed routing can
fill. Detailed routing converged to 0 violations in its first iteration.

Partial sign-off (slack, electrical, clocks, placement, routing) failed one
item::

    FAIL  electrical   12 of 13 items passed, 231 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: fill_a_valid, fill_b_valid, list_valid, load_valid, scan_en and 1 more
    PASS  slack        36 of 36 items passed, 232 s
    PASS  clocks       10 of 10 items passed, 505 s

The six ports (the valids, ``scan_en`` and ``stall``) drive gates straight
from the pin. The other inputs end on the L3 registers at the pins and passed.

Fix: the stitch stage now puts a buffer on every input port before repair.
See the second run.

.. list-table::
   :header-rows: 1

   * - figure
     - our final report
     - sign-off
   * - setup at SS (ps)
     - 43.1
     - 43.9
   * - hold at FF (ps)
     - 9.0
     - 9.9
   * - cell area (um2)
     -
     - 2744.3

Not checked in this run: DRC, LVS, power, IR drop and the function checks,
which only the whole sign-off runs.
