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
     - about 363 x 291 um (1.25:1), fixed from the measured areas at RTL
       freeze (**open**)
   * - signal routing
     - M1 to M7
   * - supply
     - M8 and M9 mesh, with M7 straps under it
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

Pin layers and the order along each edge come with the LEF (**open**
until the top's pin placement is final).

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
The block's own ``clk_core`` skew is at most 100 ps across both levels, and
its insertion delay to the registers is to be measured on the final layout
(**open**). Setup holds at SS (0.63 V, 100 C), hold at SS and FF.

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
whole outline, and the chip connects to it on M9 (**open**: strap pitch,
width and the chip's feed points).

- The static drop inside the block is at most 3% of the supply on each rail,
  1.0% in the tiles and 2.0% in the top, with 2 mW assumed for each SRAM. The
  chip's own drop to the block's M9 pins comes on top of that.
- The block's power on the reference workload is to be measured on the final
  netlists (**open**). Figures that rest on the SRAMs' assumed power are
  estimates. The routed tile of the 80-entry build drew 10.3 mW at TT on
  the workload, with 0.64% static drop on VDD, both counting its buffer at
  the assumed 2 mW. The top's IR run, with every tile copy at its own
  measured power, is still to be made (**open**).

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

Chains are stitched by location after placement, so their order and length
are known only from the final layout (**open**). ASAP7's scan flop has only
an inverted output, and a chain inverts at each flop. The chain order, with
the polarity at each flop, is delivered beside the netlist. ``scan_out`` is
driven low in function mode.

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

- Outline, pin order and pin layers, fixed at RTL freeze and after the top's
  pin placement.
- Insertion delay of ``clk_core`` and ``clk_cfg`` at the block's pins, and
  the skew between them, from the final layout.
- Power on the reference workload, the top's IR drop with the tiles at their
  own power, and the supply strap plan that the chip's grid must meet.
- Scan chain lengths and order.
- Whether the chip needs M6 or M7 over the keep-out for the sensor's own
  wiring.
