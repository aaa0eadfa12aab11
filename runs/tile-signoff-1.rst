Tile, first whole sign-off
==========================

The whole sign-off ran on the second routed tile (input port buffers, see
tile-route-2). Every layout check passed. The four failures come from the
configuration, the testbench and the record, and none of them from the
layout::

    FAIL  design       13 of 14 items passed, 66 s
            fail macros: 2 macros of the RTL are missing from "macros": fakeram7_128x64, fakeregfile_128x64
    FAIL  mutants      1 of 2 items passed, 984 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    FAIL  gatesim      0 of 22 items passed, 990 s
            fail synth/test=workload,seed=1: fails from seed1, seed3, ones: %Error: fjf_output.sv:196: Assertion failed in fjf_tb.dut.u_output.results_line_up
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fjf_tile: run once with --record, and commit it
    SIGNOFF FAIL fjf_tile (not signed off): 24 passed; failed: design, mutants, gatesim, record

- design: the tile is tested through the top's bench, whose RTL holds the
  top's memories, so the tile's configuration must name them as macros too.
- mutants: three survivors, in the one-hot select, the bank load counter and
  the decoder's empty-slot compare. They need sharper bench cases.
- gatesim: every run fails at 1000 ns from a random or all-ones start state,
  on the synthesized netlist as on the routed one, so the layout is not the
  cause. The check in the output block sees tile results that do not line
  up with their metadata right after reset, which points at tile registers
  that the reset does not clear while the top's metadata pipeline is cleared.
- record: a run with ``--record`` writes the row that the check wants.

.. list-table::
   :header-rows: 1

   * - figure
     - our final report
     - sign-off
   * - setup at SS (ps)
     - 63.9
     - 66.3
   * - hold, worst corner (ps)
     - 13.8
     - 13.6
   * - clock skew (ps)
     - 19.2
     - 19.6
   * - clock slew at TT (ps)
     -
     - 35.0 (limit 60)
   * - power at TT (mW)
     -
     - 10.3
   * - IR drop, VDD (%)
     -
     - 0.64 (limit 1.0)
   * - DRC markers beyond stock
     -
     - 0
   * - cell area (um2)
     -
     - 2745.5

Our own report first read 58.4 ps of setup at SS, because the flow read the
SDC before the wires were extracted, and the SDC picks the reference pin for
the port budgets by the clock arrivals that it sees then. The routed stages
now read it again after extraction, as sign-off does, which gives 63.9 ps on
the same layout (the DEF and netlist did not change).

The power figure counts 2 mW for the tower buffer, as the limits file
assumes, so IR drop is an estimate. Paths through the tower buffer rest on
its typical-only view, derated by 10%.
