Recovery 1: release 1.2 built again from the rolled-up RTL
===========================================================

Both levels were built from scratch on this machine from release 1.1's RTL
(``rtl/`` with the ECO's change rolled in) after the fixes that run record
recovery-analysis called for. Each try below was a whole build of the level
that changed (``make final-tile views-tile`` and ``make final-top`` on the
routed tile's views, 4 threads, 8 for detailed routing), judged on its
routed layout: cell counts by origin (``make cell-count``), cell area
without fill, tap and decap cells (the sign-off figure), the flow's last
timing report, and for the first tries the hold groups of ``make
analysis-hold`` and sign-off's power check. The release layout is that of
commit ``dc32944`` (try 11).

What changed
------------

- The SRAM wrappers gate each macro clock pin with its port's enable.
- The tile's inputs carry a hold budget of 30 ps (15 ps at ``scan_in``).
- Each stage's margins come from the measured gaps (plan, Repair margins).
- Scan chains are restitched by clock leaf once the tree is built.
- Global placement keeps no buffers at either level and takes the excluded
  cells.
- At the top, each SRAM's clock gate stands beside its pin in place of the
  pin's clock buffer.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - change over the one before
     - tile hold cells
     - top hold cells
     - top placement buffers
     - tile area (um2)
     - top area (um2)
     - top setup, hold (ps)
   * - 1.1
     - release 1.1 rebuilt
     - 1,406
     - 3,775
     - 11,755
     - 3,246.6
     - 4,263.0
     - 8.0, 12.4
   * - 1
     - gates, budgets, margins, no placement buffers at the top
     - 449
     - 5,608
     - 5,494
     - 3,205.4
     - 4,174.6
     - 5.7, 5.8
   * - 2
     - gate in place of the SRAM pin's buffer
     - 449
     - 3,188
     - 5,494
     - 3,205.4
     - 4,174.6
     - 34.7, 10.4
   * - 3
     - scan chains by clock leaf
     - 289
     - 1,313
     - 5,517
     - 3,161.1
     - 3,960.2
     - 14.1, 6.3
   * - 4
     - top clock tree setup margin 6 ps (from 15)
     - 289
     - 1,516
     - 5,517
     - 3,161.1
     - 3,969.2
     - 6.0, 6.1
   * - 5
     - gate sized up, in the region next to its pin
     - 289
     - 889
     - 5,517
     - 3,161.1
     - 3,883.5
     - 2.2, 4.2
   * - 6
     - top hold margins 0 before routing
     - 289
     - 912
     - 5,517
     - 3,161.1
     - 3,905.7
     - 2.8, 4.0
   * - 7
     - global placement takes the excluded cells (try 5's margins)
     - 250
     -
     -
     - 3,195.7
     -
     - tile 61.2, 9.4
   * - 8
     - global placement keeps no buffers in the tile either
     - 221
     - 1,533
     - 5,698
     - 3,161.3
     - 3,960.9
     - 35.4, 5.2
   * - 9
     - scan chain end through scan-only buffers (review R25)
     - 221
     - 1,678
     - 5,698
     - 3,161.3
     - 3,973.1
     - 11.7, 11.4
   * - 10
     - no hold repair at the top's global route stage
     - 221
     - 793
     - 5,698
     - 3,161.3
     - 3,900.8
     - 32.3, 3.9
   * - 11
     - try 9 with the top's port nets held through repair; release
     - 221
     - 1,721
     - 5,698
     - 3,161.3
     - 3,962.2
     - 30.5, 10.8

Try 1 put each SRAM's new clock gate (an ICGx1) where the legalizer left
it, up to 100 um from its macro: the jet FIFO's clock pin came 150 ps late
at FF, and 3,039 hold cells padded the FIFO's inputs. From try 2 the gate
replaces the buffer that hung the pin on the register tree. Try 3's scan
order took the scan hold cells from 633 to 25 in the tile and from 1,591 to
50 in the top. Try 5 kept the gates out of the regions' exclusion: a gate
that left its unit's region was kept out of the region next to its pin as
well and stood up to 20 um away, with 116 ps of clock slew at SS. Try 7
found global placement's repair using cells that the kit settings exclude
(the analysis found 846 in 1.1's tile), and try 8 took that repair out of
the tile as it had been taken out of the top.

Power
-----

Sign-off's power check on try 3 (``signoff run ... --only power``) gave
4.50 mW for the tile (1.1: 10.36) and 26.98 mW for the top's own logic
(1.1: 41.69), about 63 mW for the block against 124.54 mW. The SRAMs'
Liberty power fell from 6.19 to 0.23 mW in each tile and from 22.06 to
7.11 mW in the top. The release figures are in run record release-1.2.

The top's cell area
-------------------

The top's goal of 3,850 um2 was missed by every try. Try 11, the release,
has 3,962.2 um2:

- synthesized cells 3,087.1 um2, of which the swap to scan flops adds about
  361 over synthesis and setup repair about 120;
- repair buffers 665.2 um2, of which the placement repair's 5,698 buffers
  make 440. The nets that carry them cross the die (the list broadcast to
  eight tiles, the fill buses, the AXI settings from the east strip to the
  feeders and the list SRAMs) and break the slew limit bare;
- hold cells 141.2 um2 and the clock tree 68.3 um2.

Try 9's whole sign-off run failed the electrical check: setup repair at
the clock tree stage had taken out the only buffers of ``axi_wdata[2]``
and ``axi_wdata[7]``. Try 11 holds the nets between the top's ports and
their buffers. The hold cells move most between tries (793 to 1,721 at the
top). Try 10
repaired hold at the top only on the extracted layout, which saved 885
cells and 72 um2 but left 3.9 ps of hold at FF in the flow's report, less
than the 4 ps that sign-off may read below it, so it was not taken. The goal
stays open (``tb/pending``) with the release's figure. The next step is the
die-crossing settings: taking the AXI registers that only the feeders and
the sequencer read into their regions, which the analysis names as 1,394
and 684 buffers in 1.1.
