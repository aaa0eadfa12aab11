Both levels signed off from a clean checkout
============================================

``make signoff`` ran on a fresh clone of commit ``210dd74`` with an empty
build folder and an empty HOME, four threads (eight in detailed routing).
It rebuilt the tile and then the top on the routed tile's views, ran the
sign-off command on each level in that order, and then every own check.
It took 31 minutes 43 seconds::

    sign-off step signoff-tile: make signoff-run-tile
      passed
    sign-off step signoff-top: make signoff-run-top
      passed
    ...
    sign-off step flat-timing: make flat-timing-top
      passed
    make signoff: every level and every own check passed

The verdicts::

    SIGNOFF PASS fjf_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pyramid_fjf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clean clone. It passed in the
whole runs of the working checkout on the same commits. The record check
compared every figure with ``runs/signoff.csv`` and passed at both levels
(16 of 16 items each), so the rebuild repeated the recorded layouts figure
for figure. ``make views`` then wrote the hand-off views of both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fjf_tile``
     - ``pyramid_fjf``
   * - setup slack, worst mode and corner (ps)
     - 60.0 (SS)
     - 18.5 (SS, ``jet_ready`` to the jet FIFO's read enable)
   * - hold slack, worst mode and corner (ps)
     - 12.4 (FF)
     - 10.9 (FF)
   * - power at TT on the reference workload (mW)
     - 10.36
     - 124.41, each tile at 10.36
   * - static IR drop, VDD / VSS (%)
     - 0.64 / 0.63 (limit 1.0)
     - 1.17 / 1.62 (limit 2.0)
   * - mutants caught, all / control (%)
     - 93.3 / 85.0
     - 93.3 / 95.0
   * - cells, synthesis (sign-off's count)
     - 18,005
     - 16,381
   * - die (um)
     - 77.22 x 77.22
     - 358.56 x 287.28

Own checks in the same run:

- flat timing met every stall and broadcast path of the eight tile copies at
  SS and FF, with clk_core skew of 81.9 ps at SS and 46.9 ps at FF over
  28,178 flops (limit 100 ps)
- the clock checks, the scan flush of 2 and 20 chains, the SLVT share (0%),
  the keep-out and the four-state checks of the RTL and both netlists passed

Power and IR drop count each SRAM at the assumed 2 mW and rest on
typical-only SRAM views, so they are estimates. The DRC deck ran on 36 of
the tile's 64 windows and on 209 of the top's 1,044, which the sign-off
command draws at random, so DRC was not run on the whole layout.
