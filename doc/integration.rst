Pyramid-FJF integration notes
=============================

Pyramid-FJF is delivered as one hard macro, ``pyramid_fjf``, in ASAP7. It
covers both forward sides for the chip's Level-1 jet feature extractor and
takes one event every 506 cycles of ``clk_core``. Inside it, eight copies of
the hardened tile ``fjf_tile`` surround a centre that the top keeps. This
build has 96 tower-bank entries per octant, which software can read in the
INFO register. These notes give what the chip needs to place, connect and
time the block. Points that are still open are marked **open**.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 358.56 x 287.28 um (1.25:1), computed from the measured areas at
       53% utilization at RTL freeze
   * - signal routing
     - M1 to M7
   * - supply
     - M8 and M9 mesh (1.6 um straps, 10 um pitch), with M7 straps under it
   * - keep-out
     - 40 x 40 um at the south-east corner of the outline
   * - macros inside
     - 8 x ``fjf_tile``, 5 x ``fakeram7_128x64``, 1 x ``fakeregfile_128x64``,
       and one ``fakeregfile_64x64`` in each tile

The keep-out is left for the chip's process monitor and thermal sensor. The
block places no cells there and routes nothing below M6 there, so the chip
may place its own cells and route on M1 to M5 inside it. The block's M6 and
M7 signal wires and its M7 to M9 supply may cross it. The LEF abstract shows
the keep-out free of obstructions below M6.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``tower_a_*``, ``tower_b_*`` (132 pins)
   * - east
     - ``jet_*`` (66 pins)
   * - north
     - ``axi_*``, ``clk_cfg``, ``cfg_rst_n`` (108 pins)
   * - south
     - ``clk_core``, ``core_rst_n``, ``scan_en``, ``scan_in[19:0]``,
       ``scan_out[19:0]`` (43 pins)

Pin layers and the order along each edge come with the LEF of the routed
top (``make lef``).

Port budgets
------------

Budgets are set in the ``func`` mode against the mean clock arrival at the
block's port registers. Each input is driven in our constraints by a
``BUFx4_ASAP7_75t_L`` and each output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``tower_*_valid``, ``tower_*_data``
     - ``clk_core``
     - 444 ps
     -
   * - ``tower_*_ready``
     - ``clk_core``
     -
     - 356 ps
   * - ``jet_valid``, ``jet_data``
     - ``clk_core``
     -
     - 356 ps
   * - ``jet_ready``
     - ``clk_core``
     - 444 ps
     -
   * - ``axi_*``
     - ``clk_cfg``
     - 800 ps
     - 800 ps
   * - ``core_rst_n``
     - ``clk_core``
     - 444 ps
     -
   * - ``cfg_rst_n``
     - ``clk_cfg``
     - 800 ps
     -
   * - ``scan_en``, ``scan_in``, ``scan_out`` (function)
     - ``clk_core``, chain 3 on ``clk_cfg``
     - 444 ps
     - 356 ps
   * - ``scan_en``, ``scan_in``, ``scan_out`` (shift)
     - both, 10 ns
     - 4 ns
     - 4 ns

The requirements give no budget for either ready signal, so each takes the
other stream's budget in the same direction. Every port but ``scan_en`` is
registered at the block's edge, in the strip or band next to its pins.

``scan_en`` must be held at 0 through every functional capture, because
sign-off times the ``func`` mode with it at 0. The chip may change it only
between scan loads with the clock stopped, since the layout flow gives its
paths two cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - relation
   * - ``clk_core``
     - 888.9 ps
     - 27 ps, 8 ps
     - master
   * - ``clk_cfg``
     - 1777.8 ps
     - 53 ps, 8 ps
     - ``clk_core`` divided by two outside the block, rising edges aligned at
       the pins

The block times every path between the two clocks as synchronous, and it
has no synchronizers. The chip must therefore deliver ``clk_cfg`` with its
rising edges aligned to ``clk_core`` at the pins, within the hold uncertainty.
The block's own ``clk_core`` skew is at most 100 ps across both levels. On
the routed block it is 81.9 ps at SS and 46.9 ps at FF over every flop of
the top and the eight tiles (flat timing). The mean insertion delay from the
pins to the top's registers is 348 ps for ``clk_core`` and 352 ps for
``clk_cfg`` at SS (264 and 259 ps at TT, 217 and 205 ps at FF). Setup holds
at SS (0.63 V, 100 C), hold at SS and FF.

In ``shift`` mode both clocks run at 10 ns with ``scan_en`` at 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
   * - ``core_rst_n``
     - ``clk_core``
     - 2 cycles
     - feeders, sequencer, tiles, output unit, jet FIFO
   * - ``cfg_rst_n``
     - ``clk_cfg``
     - 1 cycle
     - registers and counters

Both are active low and synchronous to their own clock, and either may be
applied alone. Each pin is registered inside the block before it fans out,
so the ports enter and leave their reset state a few cycles after the pin.
The interface note gives those cycles, among them the first cycle after a
2-cycle ``core_rst_n``, in which a tower port can still take a word and
lose it.
The list SRAMs keep their contents through both resets, so software need not
reload the lists after a reset. The effect of each reset on each port is in
the interface note.

Supply
------

The block has one supply pair, VDD and VSS. Its M8 and M9 mesh covers the
whole outline with 1.6 um straps at a 10 um pitch, and every M9 strap is a
supply pin (35 a net). The chip connects to it on M9.

- The static drop inside the block is at most 3% of the supply on each rail,
  1.0% in the tiles and 2.0% in the top, with 2 mW assumed for each SRAM. The
  chip's own drop to the block's M9 pins comes on top of that.
- On the reference workload at TT the block draws 124.4 mW, of which each
  tile draws 10.36 mW with its buffer. These figures count each SRAM at the
  assumed 2 mW and are estimates.
- The static drop in the tile is 0.64% on VDD and 0.63% on VSS, and in the
  top, with every tile copy at its own measured power, 1.17% on VDD and
  1.62% on VSS. The top's figure takes every M9 strap as an ideal source
  along its whole length. Feed points spaced wider than the straps add to
  it.

Scan
----

The block has 20 chains, which shift at 100 MHz.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
   * - 0 to 2
     - top
     - ``clk_core``
   * - 3
     - top
     - ``clk_cfg``
   * - ``4 + 2k + j``
     - tile ``k``, chain ``j``
     - ``clk_core``

Chains are stitched by location after placement. On the routed layout the
top's chains hold 1486, 1486, 1486 and 355 flops and each tile's 1482 and
1483. ASAP7's scan flop has only
an inverted output, and a chain inverts at each flop. The chain order, with
the polarity at each flop, is delivered beside the netlist. Each chain
ends on an AND gate with ``scan_en``, so ``scan_out`` is low whenever
``scan_en`` is 0.

Views delivered
---------------

``make`` builds the hand-off views from the best routed run:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - merged layout of the top and the eight tiles
   * - LEF
     - abstract of ``pyramid_fjf``, pins, obstructions and the keep-out
   * - Liberty
     - timing views at SS and FF, each written in a session of its own corner
   * - netlist
     - routed Verilog netlist of the top and of the tile
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

Open points
-----------

- The supply feed points that the chip's grid gives the block's M9 straps.
- Whether the chip needs M6 or M7 over the keep-out for the sensor's own
  wiring.
