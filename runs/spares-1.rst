Spares 1: both levels laid out again with spare cells
=====================================================

Release 1.6 places groups of spare cells at both levels before global
placement (plan, Spare cells) and lays release 1.4's netlists out again
around them. Each try below is a build of both levels to the final stage in
this checkout's build folder, with 4 threads (8 for detailed routing), the
top on the routed tile's views. A whole build takes about 5 minutes, so
each try was judged on its final layout by the flow's report, the clock
checks and ``make cell-count`` rather than at global route. The figures of
tries 1 to 4 are on the router's extraction; from try 5 on, the routed
repair and the final report read OpenROAD's (plan, Repair margins).

.. list-table::
   :header-rows: 1

   * - try
     - spare flops' clocks
     - top groups
     - setup tile / top (ps)
     - top cell area (um2)
     - verdict
   * - 1
     - on ``clk_core`` before the tree
     - 20 (strips, band, centre)
     - +65.1 / +30.8
     - 3,902.6 (3,859.2 without spares)
     - kept, over the area goal by 9.2 um2
   * - 2
     - tied, then on the nearest leaf without a clock gate
     - 20
     - +37.7 / +17.4
     - 3,805.2
     - failed the clock check
   * - 3
     - on ``clk_core``
     - 34 (pitch 40 um, no band)
     - +65.1 / +4.6
     - 3,860.6
     - rejected: 1.9% and setup
   * - 4
     - on ``clk_core``, three flops a group
     - 15 (no band)
     - +39.5 / +4.5
     - 3,930.8
     - rejected: area and setup
   * - 5
     - on ``clk_core``
     - 20, as try 1
     - +73.2 / +37.0
     - 3,883.1
     - released, after the two clock fixes and the repair fix below

Try 1 (commit ``2170b8a``). The tile came out better than release 1.4 (setup
+65.1 against +30.6 ps on the same report) at 3,182.2 um2 with its spares.
The top met timing at +30.8 ps, but its cell area less the spares was
3,859.2 um2 against release 1.4's 3,850. The clock tree made most of the
difference: 500 cells and 100.3 um2 against 387 and 68.7 um2, hold repair
and the synthesis on the new tile's views the rest. Only 11 of the clock
buffers serve spare flops alone, six of them in the south band; the rest is
a different tree over the new set of sinks.

Try 2. With the flops' clocks tied, the flow's own check at placement
failed (``make checks-tile``: "There are 32 unclocked register/latch
pins"), so the flops were tied until the tree was built and then hung on
the nearest leaf that no clock gate feeds. The tile has 11 such leaves, and
its spare flops lay up to 89.7 um from theirs::

    CLOCK CHECK FAILED: 38 clock pins over the slew limit, the worst:
      spare_core_0_3_flop0/CLK (register) 96.7 ps over 60 ps

Tries 3 and 4 left the south band without groups, since it holds one
register. The top's tree came out smaller (75.7 and 90.7 um2), but at the
clock tree stage the path from ``u_sequencer.window_done`` to the
``clk_cfg`` read data missed by 179 to 183 ps (try 1: 3.6 ps), and the
final setup was +4.5 to +4.6 ps. Try 3 took 1.9% of the cell area, and try
4's fifteen groups needed a third flop a group to reach 1%.

Try 5 is try 1's placement with the routed repair on OpenROAD's extraction.
The top's clock check then failed on the ``clk_cfg`` tree::

    clock check pyramid_fjf.func slow: worst clock pin slew 93.8 ps at clkbuf_3_2_0_clk_cfg/A on OpenROAD's extraction, 80.7 ps at clkbuf_3_2_0_clk_cfg/A on the router's

The tree builder had put the driver of the branch to the halo map's
registers in the west strip at the centre's north edge, 172.5 um away, and
the slew step can only size it up. A repeater now goes halfway along such a
net when its driver is of the largest size and the far load lies over 120
um away (two repeaters, both on ``clk_cfg``; at 100 um five went in, three
on ``clk_core``, and the top's skew rose from 45 to 74 ps). The check then
failed on the tiles' trunk at 60.6 ps (``tile_clock_sw/A``), and the
south-west crossing got the hub of its own that the 1.25 GHz grade had
(31.7 ps after).

The sign-off run of that layout then failed only its electrical check::

    fail slew/func/SS: 2 pins over; worst remap67684/A1 0.3888 ns (at most 0.32), input66408/Y 0.3855 ns (at most 0.32)

The routed repair had sized ``input66408``, the port buffer of
``axi_wdata[14]`` on the north edge, from BUFx6f down to the delay cell
HB1xp67 to mend a hold path, and it drove 84 um of wire. A ``repair_design``
after the hold repair did not see the violation on its own estimate. The
repair now holds the port buffers' sizes and inserts hold cells behind them
instead (two rounds, 327 hold cells at the top against 184), and the next
sign-off run passed every check of the top (setup +39.2 ps, hold +6.1 ps,
power 65.28 mW).

.. list-table:: Try 5 against release 1.4 (flow's final report and own checks)
   :header-rows: 1

   * - figure
     - release 1.4
     - try 5
   * - setup SS, tile / top (ps)
     - +30.6 / +45.8 (router's), +45.9 / +46.0 at sign-off
     - +73.2 / +37.0, +73.2 / +39.2 at sign-off
   * - hold FF, tile / top (ps)
     - +9.7 / +9.4 (router's)
     - +12.2 / +6.1
   * - cell area, tile / top (um2)
     - 3,177.9 / 3,798.0
     - 3,182.2 / 3,883.1 (spares 34.8 / 43.5)
   * - clock tree at the top (cells, um2)
     - 387, 68.7
     - 502, 100.8
   * - hold cells over the block
     - 2,555
     - 2,049 (8 x 145 + 889)
   * - placement buffers of the top
     - 5,454
     - 5,425
   * - worst clock pin slew SS, tile / top (ps, OpenROAD's)
     - 43.8 / 58.5
     - 46.7 / 55.1
   * - flat clk_core skew SS / FF (ps)
     - 51.9 / 34.7
     - 64.0 / 41.2
   * - global route, tracks over adjusted capacity, tile / top
     - 492 / 3, no edge short
     - 551 / 1, no edge short
   * - farthest register from a whole group, tile / top (um)
     - no spares
     - 19.7 / 88.1

Not done: the tries were not judged at global route, and the top's tree
was not tuned beyond the two fixes above, so the 32 um2 that it grew stays
in the top's area.
