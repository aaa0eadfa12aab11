Recovery analysis: where release 1.1's extra cells and power come from
=========================================================================

Release 1.1 was rebuilt on this machine from a clean checkout of its commit
``86c78a6`` (``make final-tile views-tile``, then ``final-top`` and
``final-eco`` on the routed tile's views). The counts match the release:
1,406 hold cells in the tile, 3,775 in the top of 1.0 (the ECO added 12
more), and 11,755 buffers from the top's placement repair. The tables below
come from the analysis targets of ``flow/analysis.mk``, added to that
checkout (``make analysis-hold analysis-gaps analysis-pins
analysis-buffers``), and from
sign-off's power check on the tile and on the ECO top (``signoff run
signoff/fjf_tile.toml --only power`` and ``signoff/pyramid_fjf_eco.toml
--only power``), split by ``scripts/power_groups.py``. The top's hold and
timing tables read the routed top of 1.0, which the ECO kept as it was.
Nothing below was changed before these tables were written.

Hold repair
-----------

``flow/hold_cells.tcl`` follows each chain of hold buffers (``hold*``) to the
pins that it feeds, finds the worst hold path through them at FF, and
subtracts the chain's own delay from that path's slack to give the slack
before repair. ``scripts/hold_groups.py`` groups the chains by the cause of
that path. The clock tree stage is read on its placement estimate (the
flow's view when it repaired), the final layout on its extraction in a
session of one corner, as sign-off reads it. Both carry the SDC's 8 ps hold
uncertainty and 5% OCV. The bands count cells by the slack before repair.

.. list-table:: Tile, final layout (extracted)
   :header-rows: 1

   * - group
     - chains
     - cells
     - worst before (ps)
     - under 0
     - 0 to 5
     - 5 to 10
     - 10 to 15
     - 15 up
   * - scan shift
     - 631
     - 633
     - -21.2
     - 4
     - 41
     - 213
     - 343
     - 32
   * - SRAM pins
     - 80
     - 125
     - -8.1
     - 8
     - 2
     - 69
     - 26
     - 20
   * - ports of the tile
     - 277
     - 648
     - -21.7
     - 646
     - 0
     - 2
     - 0
     - 0
   * - all
     - 988
     - 1,406
     -
     -
     -
     -
     -
     -

.. list-table:: Top, final layout (extracted)
   :header-rows: 1

   * - group
     - chains
     - cells
     - worst before (ps)
     - under 0
     - 0 to 5
     - 5 to 10
     - 10 to 15
     - 15 up
   * - scan shift
     - 1,455
     - 2,002
     - -19.5
     - 207
     - 331
     - 468
     - 610
     - 386
   * - SRAM pins
     - 200
     - 394
     - -35.7
     - 161
     - 18
     - 32
     - 35
     - 148
   * - tiles to top
     - 22
     - 31
     - 31.0
     - 0
     - 0
     - 0
     - 0
     - 31
   * - ports of the top
     - 261
     - 465
     - -15.9
     - 311
     - 40
     - 40
     - 25
     - 49
   * - functional
     - 499
     - 883
     - 2.0
     - 0
     - 12
     - 0
     - 47
     - 824
   * - all
     - 2,437
     - 3,775
     -
     -
     -
     -
     -
     -

No chain ended at a clock-gate enable or a scan enable pin, and none ran
from the top into a tile. At the clock tree stage the flow saw the tile's
groups alike (scan 580 cells, SRAM 110, ports 648, worst -17.1, -10.3 and
-18.0 ps before repair) and the top's worse: the top's functional group
had 82 cells under 0 ps there (worst -16.9 ps), which read 2 ps or better
once routed. The causes:

- **Ports of the tile (648 cells in each copy, 5,184 in all).** Every input
  of the tile is budgeted with a minimum input delay of 0 ps, so each path
  from a pin to its first register is padded inside the tile, in every copy.
  The top launches every one of these inputs from a register. On the routed
  top at FF the earliest change at a functional tile pin came 57.3 ps after
  the mean register clock arrival and at ``scan_in`` 26.2 ps (table below),
  and no hold chain ran from the top into a tile.
- **Scan shift (633 cells a tile, 2,002 in the top).** Nearly all of them
  had positive slack before repair (629 of 633 cells in the tile, 1,795 of
  2,002 in the top): they pay for the flat 15 ps hold margin of the flow's
  settings on top of the SDC's uncertainty. Every scan hold chain of the
  tile, and all but 5 of the top's, runs between flops on different clock
  leaves. The chains are stitched by location before the clock tree exists,
  so a chain changes leaf at random.
- **SRAM pins (125, 394).** The macros need 50 ps of hold. The top's jet FIFO
  paths missed by up to 36 ps before repair, the rest were margin.
- **Functional paths in the top (883).** None missed hold on the routed
  layout before repair; they were padded at the clock tree and global route
  stages, whose estimates read these paths up to 25 ps worse than the
  extraction, plus the 15 ps margin.
- **Ports of the top (465).** The AXI and tower inputs have a minimum input
  delay of 0 ps, the hold bound that the integration note gives the chip. They
  are real hold requirements and stay.

Stage timing against sign-off
-----------------------------

``flow/endpoint_slacks.tcl`` wrote every endpoint's setup slack at SS and
hold slack at FF at each stage, and ``scripts/slack_gap.py`` compares them
with the final layout, for the endpoints that the stage saw within 60 ps.
A negative gap means that the final layout reads worse than the stage.

.. list-table::
   :header-rows: 1

   * - level, check
     - stage
     - endpoints
     - min (ps)
     - 1st percentile
     - 5th percentile
     - median
   * - tile, setup
     - clock tree
     - 2
     - 6.3
     - 6.3
     - 6.3
     - 6.3
   * - tile, setup
     - global route
     - 78
     - 1.7
     - 1.7
     - 12.9
     - 26.9
   * - tile, hold
     - clock tree
     - 4,231
     - -12.8
     - -8.1
     - -5.0
     - 1.0
   * - tile, hold
     - global route
     - 4,455
     - -10.2
     - -5.4
     - -3.6
     - -0.1
   * - top, setup
     - clock tree
     - 96
     - -14.2
     - -14.2
     - -5.5
     - 37.6
   * - top, setup
     - global route
     - 146
     - 3.2
     - 3.8
     - 6.9
     - 8.9
   * - top, hold
     - clock tree
     - 7,284
     - -22.2
     - -8.2
     - -3.3
     - 2.5
   * - top, hold
     - global route
     - 6,791
     - -25.1
     - -13.5
     - -5.8
     - 0.6

The final layout against sign-off itself (release 1.1's run records): the
flow's last report read the tile's setup 8.5 ps worse than sign-off and its
hold 0.6 ps better; for the top, setup 1.4 ps and hold 3.5 ps better.

Earliest data at the tile pins
------------------------------

``flow/tile_pin_arrivals.tcl`` on the routed top at FF, counted from the
mean clock arrival at the top's 4,458 ``clk_core`` registers (210.3 ps).

.. list-table::
   :header-rows: 1

   * - tile port
     - pins
     - earliest (ps)
   * - ``scan_in``
     - 16
     - 26.2
   * - ``threshold``
     - 104
     - 57.3
   * - ``core_rst_n``
     - 8
     - 57.5
   * - ``fill_a_mask``, ``list_seed``, ``list_index``
     - 888
     - 60.8
   * - ``fill_*`` others
     - 1,128
     - 69.5
   * - ``list_core``, ``list_tie``, ``stall``
     - 64
     - 89.8
   * - ``scan_en``, ``load_*``, ``list_pass``, ``list_valid``
     - 48
     - 100.1

Placement buffers of the top
----------------------------

``scripts/placement_buffers.py`` traces each buffer that the top's
placement stages added back to the synthesized net that it splits, and
groups the nets by the registers, ports and pins at their ends.
``flow/placement_buffers.tcl`` then takes each net's buffers out of the
detail-placed layout and times the bare net at SS on the placement estimate:
it breaks the slew limit (Liberty's 320 ps), the capacitance or fanout
limit, or only setup, or nothing. The layers are those that carry each net
in the routed layout of 1.0's top.

.. list-table:: Buffers by net group and by what the bare net breaks
   :header-rows: 1

   * - group
     - buffers
     - nets
     - by global placement
     - slew (nets, buffers)
     - setup only
     - nothing (nets, buffers)
     - left after routing
   * - list broadcast
     - 1,495
     - 130
     - 1,421
     - 130, 1,495
     - 0
     - 0, 0
     - 1,075
   * - stall
     - 27
     - 2
     - 27
     - 1, 26
     - 0
     - 1, 1
     - 20
   * - fill buses
     - 1,296
     - 200
     - 1,244
     - 149, 1,240
     - 0
     - 51, 56
     - 994
   * - jet path
     - 333
     - 179
     - 333
     - 108, 226
     - 0
     - 71, 107
     - 190
   * - AXI registers
     - 4,104
     - 1,168
     - 3,695
     - 507, 2,833
     - 34, 98
     - 627, 1,173
     - 2,144
   * - scan
     - 657
     - 33
     - 649
     - 10, 602
     - 0
     - 23, 55
     - 343
   * - reset
     - 22
     - 7
     - 17
     - 2, 10
     - 1, 2
     - 4, 10
     - 12
   * - other (feeders, sequencer, output)
     - 3,732
     - 2,322
     - 3,311
     - 616, 1,519
     - 8, 14
     - 1,691, 2,173
     - 2,782
   * - all
     - 11,666
     - 4,041
     - 10,697
     - 1,523, 7,951
     - 43, 114
     - 2,468, 3,575
     - 7,560

Seven nets broke the capacitance limit and none the fanout limit. The 89 tie
cells that placement repair added are not in the table.

- **Timing-driven global placement made 10,697 of the 11,755 buffers.** Its
  log shows its repair adding 856 um2 (+76%) at the rounds of overflow 0.45
  and 0.3, where the wire length was 35% over the final one. 2,468 of the
  buffered nets, with 3,575 buffers, break nothing at all on the final
  placement once their buffers are taken out (median length 38 um), and 931
  nets are slower with their buffers than without.
- **The nets that need buffers are long.** The broadcast nets span a median
  310 um to eight tiles and the fill buses 246 um, and each one breaks the
  slew limit bare, all but 144 of the 1,523 slew nets by more than 10%.
  These buffers are due to the floorplan's distances, not to the estimate.
- **The estimate's layer is not the cause.** The buffered nets route mostly
  on M4 and M5 (22.8% and 24.5% of their length, M2 10.2%), while the
  platform's signal wire value lies near M2 and M3. Timing the bare nets
  with the wire value of M2 to M7, or of the layer that carries each one,
  leaves 1,258 to 1,680 nets over a limit against 1,530 with the platform's
  value.
- **AXI registers to the feeders and the sequencer** (u_regs to u_feeders,
  324 nets, 1,394 buffers; to the list SRAMs, 109 nets, 684 buffers) cross
  the die from the east strip.
- After routing 7,560 of the buffers were still in the layout, 5,345 of
  them on slew nets and 2,158 on nets that need none.
- **Global placement ignored the project's excluded cells.** Its stage
  script never set them, so its repair used the ``xp`` and ``x1p`` sizes
  that the kit settings bar because they crowd the pins: 4,852 such cells
  in the top's global placement (934 of them HB1xp67 delay cells) and
  3,342 still in its final layout, 846 and 368 in the tile's. No other
  stage lacks the setting.


Power
-----

Sign-off's power check runs the reference workload on the final netlists at
TT. The block's 124.54 mW is the top's own 41.69 mW and eight tiles at
10.36 mW each. Each figure includes the 2 mW that the specification assumes
for every SRAM, on top of what the macros' Liberty gives.

.. list-table:: Power by kind of cell (mW, Liberty part)
   :header-rows: 1

   * - kind
     - tile
     - top's own logic
   * - clock tree
     - 0.982
     - 2.819
   * - registers
     - 0.687
     - 3.252
   * - clock gates
     - 0.135
     - 0.102
   * - combinational logic
     - 0.225
     - 0.188
   * - hold buffers
     - 0.047
     - 0.086
   * - other repair buffers
     - 0.093
     - 1.187
   * - SRAMs (Liberty)
     - 6.186
     - 22.060
   * - SRAMs (assumed, 2 mW each)
     - 2.0
     - 12.0
   * - all
     - 10.355
     - 41.694

The SRAMs draw 74% of each level's Liberty power, and nearly all of it is
the internal power of their clock pins: the fakeregfile models give each
clock pin 1.345 pJ a clock edge, about 3.03 mW a pin at 1.125 GHz, with or
without an access, and the fakeram one pin of the same. The macros' clocks
run every cycle, but their enables are active only in a small share of the
cycles of the workload:

.. list-table::
   :header-rows: 1

   * - macro
     - Liberty power (mW)
     - enables active (share of cycles)
   * - tower buffer (each tile)
     - 6.186
     - write 4.1%, read 3.6%
   * - jet FIFO
     - 6.185
     - write 8.2%, read 8.0%
   * - list SRAMs (three)
     - 3.19 each
     - 44.7%
   * - ring SRAMs (two)
     - 3.16 each
     - 28.0%

The macros' clock pins alone are 69.6 mW of the block's 124.54 mW. The
units that draw most after them are registers: in the top the compactor
(0.726 mW), the sequencer (0.635 mW) and the output unit (0.369 mW), and in
the tile the ungated registers at the tile's ports (0.442 mW, the fill and
list input registers) and the pipeline (0.187 mW). The clock trees draw
0.98 mW in each tile and 2.82 mW in the top. Of all clock edges that reach a
register, 91.2% in the tile and 97.0% in the top leave its output unchanged,
and 48.5% and 56.5% of the registers change on fewer than 1% of their edges.
The top's 10,284 repair buffers draw 1.19 mW, its 3,787 hold buffers
0.09 mW.

What follows
------------

- Gate each SRAM clock pin with its port's enable, in the SRAM wrappers:
  about 60 mW on the workload.
- Give the tile's inputs a hold budget from the top's earliest data, so that
  the top pads what is short once for all eight tiles.
- Restitch each scan chain by clock leaf once the tree is built.
- Derive every stage's setup and hold margin from the gaps above, in place of
  the flat 10 ps and 15 ps.
- Stop the top's timing-driven placement from keeping its buffers, and give
  global placement the excluded cells at both levels.
