Recovery 2: the top's area at its cause, and the clock slew bounded
====================================================================

Release 1.2 left the top at 3,962.2 um2 of cells against the goal of
3,850, and its clock trees had no slew limit: the SRAM gates' clock inputs
saw up to 104 ps at SS. Each try below is a whole build of both levels in a
build folder of its own (``make BUILD=DIR final-tile views-tile`` and
``make BUILD=DIR TOP_TILE_VIEWS=DIR/fjf_tile/abstract final-top``, 4
threads), judged on its routed layout by ``scripts/cell_count.py --area``
(cell area by origin, fill, tap and decap cells left out), the flow's last
timing report and ``make clock-check-top``. Release 1.2 was rebuilt first
from its commit (``77352bc``) and gave its recorded figures to the digit.
The release layout is that of commit ``a24255d`` (try 15).

Causes
------

``make analysis-buffers`` on release 1.2 put 1,650 of the top's 5,601
placement buffers on the register block's nets. The largest groups:

.. list-table::
   :header-rows: 1

   * - nets from
     - to
     - nets
     - buffers
   * - ``u_regs`` (halo map, west)
     - ``u_feeders``, ``u_regs``
     - 228
     - 669
   * - ``u_regs``
     - list SRAMs, ``u_sequencer``
     - 109
     - 293
   * - ``u_regs``
     - ``u_regs``
     - 146
     - 227

A probe of the placed top (the loads of every ``u_regs`` register, by
place) found 430 of the halo map's loads 120 to 180 um east of it, in the
channel above the centre: OA332 gates of the write merge, each taking two
halo bits, the write data, a strobe and the staging register. Every halo
map write merged the strobed data with a read-back of the whole map, so
the map went east and the merged word came back. The threshold, the row
count, the staging register and the window select had 31 to 50 loads each
in the centre and stood in the east strip.

``make analysis-hold`` on release 1.2 gave 1,084 of the top's 1,721 hold
cells on paths that the extracted layout reads over 15 ps without them
(``u_feeders`` inside: 249 cells with a median of 33 ps; halo map to
feeders: 30 to 70 ps). Global route had added 1,143 of them.

Changes
-------

- The halo map is written bit by bit under each bit's byte lane strobe, and
  the write merge no longer reads it (review row R28; the register block
  was proved equal to release 1.2's by the equivalence checker, registers
  paired by name and from a reset of both register resets, in both
  directions, and the proof fails on a copy that keeps the merged write).
- The threshold, the row count, the staging register and the window select
  join the centre region (a register takes the region of its longest
  matching pattern).
- The top repairs hold at the clock tree and on the routed extraction, not
  at global route, with a routed hold margin of 6 ps, and the routed stage
  repeats its repair up to three times while violations remain.
- Every mode's SDC limits the clock-path slew to 60 ps (plan, Clock slew).
- At the top, clock buffers whose loads lie in one unit region join it at
  the middle of their loads, each SRAM gate takes its clock from a BUFx16f
  of its own, moved up the tree while the SRAM's clock is over 20 ps later
  than the registers' mean, and drivers of clock nets over 48 ps on the
  placement estimate are sized up. A buffer behind a gate over that aim
  moves halfway to the gate.

Tries
-----

Area columns are um2 of the top: synthesized cells, the scan swap (scan
flops over the synthesized flops, and their later sizing), resizing of
other synthesized cells, clock tree, hold cells and other repair (placement
and setup buffers, port buffers, ties).

.. list-table::
   :header-rows: 1

   * - try
     - change
     - tile
     - top
     - synth, swap, size, clock, hold, other
     - top hold cells
     - top clock check at SS
   * - 1.2
     - release 1.2 rebuilt
     - 3,161.3
     - 3,962.2
     - 2,596.3, 427.7, 63.1, 68.3, 141.2, 665.2
     - 1,721
     - 26 pins over 60 ps (SRAM gates 90 to 104 ps)
   * - 1
     - slew limit in the SDCs, halo map write, settings in the centre,
       hold off at global route, each SRAM gate on a buffer beside its leaf
     - 3,177.9
     - 3,952.1
     - 2,582.5, 437.4, 60.4, 95.5, 157.6, 618.3
     - 1,870
     - 1 pin, 64.2 ps (a feeder gate 100 um from its branch); skew 90.3 ps
   * - 2
     - synthesis at high effort; SRAM gate buffer one level up
     - 3,105.9
     - 3,952.9
     - 2,589.9, 425.1, 61.5, 109.1, 154.1, 612.9
     - 1,849
     - 1 pin, 61.4 ps; routed hold at FF 2.7 ps after one ECO round
   * - 2a
     - no slew limit at the top (to find the tree's cost)
     - 3,105.9
     - 3,882.4
     - clock 63.8, hold 88.1
     - 903 at the tree
     - not checked
   * - 3
     - limit read only once the tree is built; up to three ECO rounds
     - 3,071.2
     - 3,859.5
     - 2,581.5, 426.2, 61.4, 100.0, 90.9, 599.0
     - 1,105
     - 23 pins, up to 87.2 ps on clk_cfg trunks of 140 to 220 um
   * - 4
     - tree buffers at most 90 um apart
     - 3,071.2
     - 3,886.0
     - clock 94.7, hold 126.1
     -
     - 15 pins, up to 98.5 ps: the feeders' leaves lined up on the west
       region's edge, one net of 145 um
   * - 5
     - clock buffers join their loads' region
     - 3,071.2
     - 3,882.9
     - clock 94.7, hold 107.9
     - 1,307
     - 12 pins, up to 86.4 ps; skew 50.8 ps
   * - 6
     - clock drivers sized up, a buffer ahead of a net's far half
     - 3,071.2
     - 3,928.5
     - clock 102.8, hold 221.6
     - 2,716
     - 1 pin, 64.4 ps; skew 155.7 ps
   * - 7
     - sizing only
     - 3,071.2
     - 3,926.2
     - clock 96.1, hold 102.5
     - 1,269
     - 9 pins, up to 71.1 ps (the feeders' column, driver at BUFx16f)
   * - 8
     - drivers of the largest size cloned
     - 3,071.2
     - 3,929.5
     - clock 102.1, hold 146.6
     - 1,788
     - 10 pins, up to 135.1 ps: clones loaded the trunks
   * - 9
     - limit read by the tree builder again, no buffer distance, sizing,
       region join (tile without the limit in its tree)
     -
     - 3,921.2
     - clock 99.0, hold 132.1
     - 1,522
     - slew passes (48.6 ps); skew 102.3 ps, list SRAMs 35 to 65 ps late
   * - 10
     - SRAM gate buffer a BUFx16f
     - 3,071.2
     - 3,898.1
     - clock 99.9, hold 129.4
     - 1,516
     - passes: 48.6 ps, skew 93.9 ps
   * - 11
     - SRAM gate buffer on the leaf's parent net
     -
     - 3,919.7
     - clock 98.9, hold 160.4
     - 1,940
     - skew 122.2 ps
   * - 12
     - SRAM clocks balanced to the registers, BUFx8; tile reads the limit
     - 3,105.9
     - 3,952.2
     - 2,589.5, 438.9, 62.6, 110.2, 110.6, 639.9
     - 1,312
     - 1 pin, 74.2 ps (``u_list0``'s gate, its buffer moved up)
   * - 13
     - try 12 with the BUFx16f
     - 3,105.9
     - 3,926.7
     - 2,588.3, 430.9, 64.6, 110.8, 116.9, 614.8
     - 1,426
     - passes: 55.7 ps, skew 70.1 ps; the tile's floorplan check fails
       (starting utilization 50.2% against 52%)
   * - 14
     - synthesis back at medium effort
     - 3,177.9
     - 3,885.9
     - 2,584.3, 425.6, 58.1, 97.3, 95.4, 624.7
     - 1,211
     - 1 pin, 62.0 ps: a feeder gate 100 um from its branch's first buffer
   * - 15
     - a buffer behind a gate moves halfway to it; release
     - 3,177.9
     - 3,905.3
     - 2,583.0, 436.9, 63.2, 97.3, 91.4, 633.1
     - 1,127
     - passes: 47.6 ps on buffers, 55.0 ps on gates, skew 49.2 ps

Synthesis at high effort (tries 2 to 13) took the tile's cells to 3,105.9
um2 but its starting utilization to 50.2% in the frozen outline, where the
specification asks for 52%, and gave the top nothing, so it was taken back.
A tile placed at a density of 0.55 instead of 0.62 left 45 global-route
edges over the adjusted capacity instead of 160, for 16 um2 more cells; it
was not taken.

What limits the top's area
--------------------------

The limit costs the top's tree its size. With the limit hidden from the
tree builder (tries 3 to 8) the tree took 413 buffers and the top 3,859.5
um2, but trunks of 140 to 220 um and the feeders' leaves along the west
region's edge stayed at 70 to 135 ps whatever was sized, cloned or split
after the tree. Read by the tree builder, the limit gives 488 to 557
buffers, a tree 100 ps deeper, and 30 to 60 um2 more cells in the tree and
in the hold cells that its depth brings. The goal is missed by 55.3 um2 in
the release (try 15) and by 9.5 um2 in try 3, which fails the slew limit.
Of the rest, the scan swap takes 437 um2 and the placement buffers about
400 um2 (5,454 against 5,698 in release 1.2).

The top's buffers by group after the change are in run record
release-1.3.

Not done
--------

The equivalence proof of the register block was run once, outside make,
and its scripts were not in the repository (they are since release 1.4:
``make regs-proof``, run record recovery-3). It compared the reference of one
version of ``fjf_regs`` with a netlist of the other, synthesized with its
registers kept by name, both clocks listed and glitches and crossings not
looked at: registers paired (578, either polarity) and from a reset of
``cfg_rst_n`` and ``cfg_reset_n`` held for 3 cycles, both passing in both
directions. The slowest ``clk_cfg`` path of tries 13 and 15 runs
from ``u_sequencer.window_error`` in the centre to ``u_regs.axi_rdata`` in
the east strip, the list window's read-back across the die. Tries 2a, 9 and 11 were not
taken through every clock check mode, and the tile's area in tries 9 and
11 was not read.
