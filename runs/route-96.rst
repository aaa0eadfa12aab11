Both levels routed at 96 entries
================================

The first pass of both levels from placement to GDS at 96 entries, built
from an empty build folder at commit ``0f9941e`` (four threads, eight in
detailed routing): the tile with ``make final-tile views-tile``, then the top
on the routed tile's views with
``make TOP_TILE_VIEWS=build/fjf_tile/abstract final-top views-top``. A second
build from an empty folder gave the same figures at every stage.

Tile
----

Two chains of 1482 and 1483 flops, each ending on an AND gate with
``scan_en``, so that ``scan_out`` is low after reset in functional mode. The
four-state check of the synthesized top had found ``scan_out[19:4]`` unknown
for all 300 cycles, because both chains of each tile end on flops that have
no reset. Repair behind the tree added 1338 hold buffers. Global routing
ended 113 tracks above the adjusted capacity (none above the full one), and
detailed routing left no violations.

Top
---

Four chains (three of 1486 flops on ``clk_core``, 355 on ``clk_cfg``). The
clock tree stage takes the 14 SRAM clock pins off the net before the tree is
built and hangs each on the nearest leaf through a buffer of its own. It
then delays each tile's clock pin until the middle of the tile's insertion
delay, read from its timing view, meets the mean of the top's registers::

    u_tile0: 0 delay buffers, registers at 443.3 ps (147.8 ps behind the pin), top's registers at 456.2 ps
    u_tile3: 1 delay buffers, registers at 472.2 ps (150.7 ps behind the pin), top's registers at 456.2 ps
    clk_cfg: 6 delay buffers, registers at 449.6 ps, clk_core's at 456.2 ps

Global routing ended 280 tracks above the adjusted capacity, with 42 gcell
edges short of tracks at the channel mouths, and detailed routing left no
violations.

In this first build, repair after global routing inserted 14,735 buffers in
13,681 of 28,108 nets::

    [INFO RSZ-9914] 3244 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-9972] Found 12796 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 14735 buffers in 13681 nets.

They come from the router's crosstalk cures, which aim at edges of about
72 ps among hardened blocks. No limit asks for that: the SDC sets no
transition limit and the cells and the tile's pins allow about 320 ps. The
cures took setup at SS to -831 ps, and timing repair then removed 2,934 of
the buffers. Only a fifth of the nets that they touched drive a tile pin or
span a tile. With the cures off for the top (commit ``c404669``), repair
inserts 4 buffers, and the routed top falls from 41,234 to 28,854 cells of
its own. The tile's repair had added one buffer, and its layout did not
change.

.. list-table::
   :header-rows: 1

   * - stage
     - tile setup SS (ps)
     - tile hold (ps)
     - top setup SS (ps), first build
     - top hold (ps), first build
     - top setup SS (ps), cures off
     - top hold (ps), cures off
   * - 8_stitch (ideal clock)
     - -26.8
     - -2.7
     - -353.4
     - -5.0
     - -353.4
     - -5.0
   * - 9_cts
     - 45.6
     - 14.8
     - 11.0
     - 14.7
     - 11.0
     - 14.7
   * - 10_global_route
     - 32.3
     - 15.1
     - -82.1
     - 13.5
     - 16.2
     - 15.1
   * - 13_final
     - 51.5
     - 13.0
     - 9.5
     - 15.0
     - 35.7
     - 15.0

Hold is the worst of SS and FF. Design area at the final stage is
3,513 um2 for the tile (62% of its core) and 54,283 um2 for the top with its
blocks (54%, 55,362 um2 in the first build). The ECO stage repaired hold
that routing had left under 10 ps at FF (3.9 ps before, 15.0 ps after).

The top's placed figure is taken before any timing repair, with ideal
clocks. Its worst paths are AXI register paths across the die (the list
staging register in the east strip to the list SRAMs' write data, and the
sequencer's window error to the read data), which the repair behind the
clock tree closes. No RTL change follows from them.

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-check-tile``
     - register skew 27.2 ps at SS and 16.3 ps at FF in both modes (limit
       100 ps)
   * - ``clock-check-top``
     - register skew 49.0 ps at SS and 29.9 ps at FF in both modes, the
       tiles' registers left to flat timing
   * - ``flat-timing-top``
     - every stall and broadcast path of the eight copies met. At SS the
       worst stall setup is 154.9 ps (``u_tile0``) and the worst broadcast
       setup 137.7 ps (``u_tile2``). At FF the worst stall hold is
       113.6 ps (``u_tile1``) and the worst broadcast hold 67.9 ps
       (``u_tile3``). clk_core skew over 28,178 flops is 73.0 ps at SS and
       36.1 ps at FF (limit 100 ps)
   * - ``flat-timing-fails``
     - rejects a top whose ``u_tile3`` takes ``clk_core`` from the port (skew
       283.6 ps, on the first build)
   * - ``scan-flush-tile``, ``scan-flush-top``
     - 2 chains, and all 20 at the top through the tiles' ports
   * - ``slvt-share-tile``, ``slvt-share-top``
     - 0 SLVT cells of 20,539 and of 193,166 with the blocks (limit 32%)
   * - ``keepout-top``
     - no cell, wire, via or pin shape on M1 to M5 inside the keep-out
   * - ``xcheck-rtl``, ``xcheck-synth``, ``xcheck-final``
     - every control output known for 300 cycles after both resets

Each of these checks was also seen to reject a planted fault in this pass
(``*-fails`` targets).

Open
----

- The SDC sets no clock slew limit, so the clock checks report the worst
  clock slew (76.1 ps at SS at the top) without judging it. Sign-off's
  clocks check judges it against the specification's limit.
- Edges are slower with the cures off: 28,560 of 77,514 input pins at the
  top see more than 72 ps, the worst 205 ps, all within the 320 ps limit.
  Sign-off's electrical and slack checks judge them.
