Recovery 3: the top's clock distribution from its floorplan
===========================================================

Release 1.3 left the top at 3,905.3 um2 of cells against the goal of 3,850,
with 97.3 um2 in its clock tree and 91.4 um2 in 1,127 hold cells. This is the
third try at that goal, after run records recovery-1 and recovery-2. Every
try below starts from release 1.3's placed top (``8_stitch``, built from
``be6ed31``; its placement and placement buffers are release 1.3's) and the
routed tile of release 1.3, and runs the top's clock tree, routing, ECO and
final stages with 4 threads (8 for detailed routing). Each is judged at the
clock tree stage and on its routed layout by ``scripts/cell_count.py
--area`` (cell area by origin), the flow's last timing report and, for the
tries that decided something, ``signoff run --only slack,clocks,electrical``.

Causes
------

A probe of release 1.3's tree at the clock tree stage (SS, placement
estimate) found its sinks in five groups:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - arrival at SS
     - levels
   * - west strip (feeders, 84 clock gates)
     - 2,741
     - 397 to 444 ps
     - 11 to 14
   * - centre
     - 1,404
     - 417 to 449 ps
     - 12 to 13
   * - east strip
     - 357
     - 418 to 433 ps
     - 13
   * - tiles' ``clk_core`` pins
     - 8
     - 249 to 297 ps
     - 6 to 7
   * - ``clk_cfg`` registers
     - 375
     - 393 to 416 ps
     - 11

The tree builder takes each tile's pin as a sink with about 155 ps of the
tile's own tree behind it, so it ran an early branch across the die to each
tile, and six tiles then needed delay buffers. 168 of the 533 buffers of
both trees (37.2 um2) drive only other buffers.

``make analysis-hold`` on release 1.3 put 374 of the top's 1,127 hold cells
on the tower inputs into the feeders' queues (slack without them down to
-19 ps at FF, medians of -7 and -10 ps for the two sides), 299 on SRAM pins
and 317 on functional paths,
266 of them on paths that the extracted layout reads over 15 ps without
them. The chains are BUFx2 (809) and BUFx4 (315).

Tries
-----

Area columns are um2 of the top: synthesized cells, scan swap, resizing,
clock tree, hold cells, other repair. Slack is the flow's final report at
SS (setup) and FF (hold) unless marked as sign-off's.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - top
     - synth, swap, size, clock, hold, other
     - hold cells
     - slack, clock
   * - 1.3
     - release 1.3
     - 3,905.3
     - 2,583.0, 436.9, 63.2, 97.3, 91.4, 633.1
     - 1,127
     - +45.9 / +7.9 ps (sign-off); flat skew 87.3 ps at SS
   * - 1
     - a trunk for every sink of both clocks to 19 taps (bands of each unit
       region, each tile's pin), the tree builder below the taps and the
       gates, taps balanced by delay buffers
     - not routed
     - clock cells 134.1 um2 at the tree against 98.3
     - 1,272 at the tree (release 1.3: 896)
     - registers 50 ps later (477 ps); the trees of the 64-register gates
       126 to 183 ps deep
   * - 1a
     - try 1 with gates of 16 registers or fewer driving them directly and
       BUFx16f taps
     - not routed
     - clock cells 110.6 um2 at the tree
     - 1,480 at the tree
     - setup -3.3 ps at the tree; 1,477 setup buffers (1,148)
   * - 2
     - no hold repair at the clock tree (the routed stage mends it)
     - 3,875.7
     - 2,583.1, 428.2, 60.4, 97.3, 84.4, 621.9
     - 1,043
     - +10.7 / +7.3 ps
   * - 3
     - hold repair may use the delay cells HB1xp67 to HB4xp67
     - 3,877.2
     - 2,582.7, 435.8, 65.2, 97.3, 54.5, 641.3
     - 794
     - +43.2 / +10.3 ps
   * - 4
     - tries 2 and 3
     - 3,858.5
     - 2,583.1, 428.2, 60.4, 97.3, 68.1, 621.0
     - 942
     - +10.6 / +6.6 ps
   * - 5
     - the tiles' pins on a trunk of their own (one hub, four crossings,
       pins to the nearest crossing), the tree builder for the top's
       registers
     - 3,839.9
     - 2,578.8, 432.4, 63.2, 68.7, 72.4, 624.0
     - 880
     - +23.3 / +6.9 ps (sign-off); clock skew 40.9 ps, port skew 21.2 ps;
       tiles' registers 399 to 428 ps
   * - 6
     - try 5 with two pins a crossing and try 3's delay cells
     - 3,818.1
     - 2,583.9, 430.8, 60.2, 68.7, 42.4, 631.7
     - 609
     - +47.3 / +9.7 ps (sign-off); the crossings' inputs at 62 to 66 ps
       and tiles 5 and 6's pins at 59 ps at SS on the flow's extraction
   * - 7
     - try 6 with the hub split into a west and an east buffer and a BUFx8
       beside each tile's pin
     - 3,798.0
     - 2,581.7, 430.0, 59.2, 68.7, 38.3, 619.7
     - 531
     - +45.8 / +9.4 ps; trunk at most 52.2 ps at SS, pins 22 ps; tiles'
       registers 406 to 411 ps, the top's at 413 ps

Try 1 built what the plan first asked for, a trunk to every region. Its
taps could not balance the feeders' 84 gated branches, which the tree
builder balances when it builds the whole tree. Built with the list of
nets, each gate's tree stood alone, and the taps then needed up to six delay
buffers each to meet the latest. Try 2 showed that hold repaired only on the
extraction saves 84 cells but 37 ps of setup in the flow's report, where the
``clk_cfg`` read-back from ``u_sequencer.window_error`` to
``u_regs.axi_rdata`` became the worst path. Try 3 kept the repair where it
was and gave it the delay cells: the same hold for 37 um2 less.

Try 5 took the tiles off the tree. The tree builder then built only the
top's registers: in tries 5 to 7, 346 buffers (64.0 um2) in 12 levels where
``clk_core``'s tree had 466 (87.1 um2) in 14, and the hold cells fell too,
since the tiles' registers now come within a few ps of the top's. Its
trunk was too weak. In try 6 one hub drove 264 um of wire to the four
crossings and each crossing drove two 7.9 fF pins, which read 62 to 66 ps
and 59 ps at SS on the flow's extraction, over the SDC's 60 ps (sign-off's
check at typical passed). Try 7 splits the hub
and buffers each pin, which the plan (Clock distribution) derives. It is
the release flow: release 1.4 (commit ``92124ce``) rebuilt try 7's layout
from a clean checkout to the same final DEF (run record release-1.4).

Not taken
---------

``clk_cfg`` keeps its tree from the tree builder (42 buffers, 7.1 um2, 11
levels in try 7). Its registers must see the edge with ``clk_core``'s, at
about 410 ps at SS, so a short trunk would need that delay in delay
buffers. The tile is not rebuilt: its cells, pins and views are release
1.3's.
