Pyramid-FJF interface
=====================

Pyramid-FJF is one block, ``pyramid_fjf``, that holds eight hardened copies of
the tile ``fjf_tile``. This note gives every port and register of both levels
and the formats that cross them. Times are in cycles of ``clk_core`` unless
a line says otherwise. ``ENTRIES`` is the number of tower-bank entries per
octant (80 in this build). ``HALO = ENTRIES - 64`` and
``WORDS = ceil(ENTRIES / 6)``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - 1.125 GHz core clock (888.9 ps)
   * - ``clk_cfg``
     - in
     - 562.5 MHz register clock, divided from ``clk_core`` outside the block, rising edges aligned
   * - ``core_rst_n``
     - in
     - active-low reset of the core, synchronous to ``clk_core``
   * - ``cfg_rst_n``
     - in
     - active-low reset of the registers, synchronous to ``clk_cfg``

Ports of the top
----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - description
   * - ``tower_a_valid``, ``tower_b_valid``
     - 1
     - in
     - ``clk_core``
     - tower word offered
   * - ``tower_a_ready``, ``tower_b_ready``
     - 1
     - out
     - ``clk_core``
     - tower word taken when valid and ready are both high
   * - ``tower_a_data``, ``tower_b_data``
     - 64
     - in
     - ``clk_core``
     - tower word, format below
   * - ``jet_valid``
     - 1
     - out
     - ``clk_core``
     - jet or trailer word offered
   * - ``jet_ready``
     - 1
     - in
     - ``clk_core``
     - word taken when valid and ready are both high
   * - ``jet_data``
     - 64
     - out
     - ``clk_core``
     - jet or trailer word, format below
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite read data
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, 0 in function
   * - ``scan_in``, ``scan_out``
     - 20
     - in, out
     - 
     - chains 0 to 3 in the top (chain 3 holds the ``clk_cfg`` flops), chain ``4 + 2k + j`` is chain ``j`` of tile ``k``

The RTL drives the top's own ``scan_out[3:0]`` low. Scan flops are swapped in
and stitched by the flow.

Tower word
~~~~~~~~~~

Each side streams 86 words an event. Octant ``k`` holds stream towers
``64k`` to ``64k + 63``, so tower ``t`` of the stream is in word ``t / 6``,
slot ``t mod 6``. The last word carries towers 510 and 511 in slots 0 and 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - event tag
   * - 61
     - last flag (word 85)
   * - 60
     - start flag (word 0)
   * - 10i+9 : 10i
     - tower in slot ``i`` (0 to 5), 10-bit unsigned, 0.5 GeV a count, 1023 saturated

Jet word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - jet word
     - trailer word
   * - 63
     - 0
     - 1
   * - 62:55
     - 0
     - 0
   * - 54:39
     - event number
     - event number
   * - 38
     - side (0 A, 1 B)
     - 0
   * - 37:35
     - octant
     - 0
   * - 34:28
     - seed index
     - 0
   * - 27
     - seed sum saturated
     - 0
   * - 26:14
     - seed sum
     - 0
   * - 13
     - ring sum saturated
     - 0
   * - 12:0
     - ring sum
     - 10:0 jet count of the event (both sides)

The event number counts accepted events from 0 after ``core_rst_n`` and wraps
at 16 bits. An event gives its side A jets, then its side B jets, then its
trailer. Within a side, jets come in list row order, and within one row in
octant order, lowest first.

Tile ports
----------

Every tile input is registered at the tile's pins, except ``stall``. Every
output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``clk_core``, ``core_rst_n``
     - 1
     - in
     - clock and synchronous reset, from the top's reset distribution
   * - ``stall``
     - 1
     - in
     - global stall, straight to the pipeline clock-gate enables
   * - ``fill_a_valid``, ``fill_b_valid``
     - 1
     - in
     - buffer write on this tile's fill bus
   * - ``fill_a_addr``, ``fill_b_addr``
     - 6
     - in
     - buffer address ``{half, side, word[3:0]}``
   * - ``fill_a_mask``, ``fill_b_mask``
     - 6
     - in
     - towers of the word written, bit ``i`` for slot ``i``
   * - ``fill_a_data``, ``fill_b_data``
     - 60
     - in
     - six towers, slot ``i`` at ``10i+9 : 10i``
   * - ``load_valid``
     - 1
     - in
     - start a bank load
   * - ``load_half``, ``load_side``
     - 1
     - in
     - buffer half and side of the load
   * - ``list_valid``
     - 1
     - in
     - list word present
   * - ``list_pass``
     - 1
     - in
     - 0 pass 1 (gather list), 1 pass 2 (compare list)
   * - ``list_seed``
     - 7
     - in
     - seed index, the list row
   * - ``list_core``
     - 1
     - in
     - seed is a core seed and may become a candidate
   * - ``list_index``
     - 98
     - in
     - 14 slots of 7 bits, slot ``i`` at ``7i+6 : 7i``, 127 an empty slot
   * - ``list_tie``
     - 6
     - in
     - pass 2: tie direction of compare slots 0 to 5
   * - ``threshold``
     - 13
     - in
     - seed threshold of the event in the tiles
   * - ``result_valid``
     - 1
     - out
     - result present
   * - ``result_pass``
     - 1
     - out
     - pass of the result
   * - ``result_seed``
     - 7
     - out
     - seed index of the result
   * - ``result_flag``
     - 1
     - out
     - sum includes a saturated tower
   * - ``result_sum``
     - 13
     - out
     - pass 1 ring sum, pass 2 seed sum
   * - ``result_candidate``
     - 1
     - out
     - pass 2: the seed is a jet candidate
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     - the tile's two chains; the RTL drives ``scan_out`` low

List path and tile pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A list word moves one stage on each edge at which ``stall`` is low, and no
stage of the list path or of the tile pipeline moves on an edge at which
``stall`` is high. The tile's stages are:

.. list-table::
   :header-rows: 1

   * - stage
     - content
   * - L3
     - list input register at the pins (``list_*``, ``load_*``)
   * - L4
     - gathered operands: pass 1, the 14 towers of the gather list; pass 2,
       the seed's own sum and the six compare sums from the seed-sum bank
   * - X1
     - pass 1, first adder stage; pass 2, compare stage
   * - X2
     - pass 1, seed sum and ring sum, seed sum written to the seed-sum bank
       at row ``list_seed``; pass 2, candidate decision. X2 drives ``result_*``.

So a list word taken into L3 on edge ``e`` appears on ``result_*`` after edge
``e + 3``, counting only edges at which ``stall`` is low, and stays there
until the next such edge. A pass-2 gather at L4 reads the seed-sum bank on
the edge that captures L4, so the sequencer leaves at least two empty list
cycles between the last pass-1 word and the first pass-2 word of a side.

Pass 1 forms the seed sum of gather slots 0 to 5 and the ring sum of slots
6 to 13. A sum is exact in 13 bits, empty slots add nothing, and its flag is
set if any tower it adds is 1023. Pass 2 marks a candidate when
``list_core`` is set, the seed sum is at least ``threshold``, and for each
compare slot ``j`` that is not empty the seed sum is greater than the
neighbour's sum (``list_tie[j]`` set) or greater than or equal to it
(``list_tie[j]`` clear). Flags take no part in comparisons.

Bank load
~~~~~~~~~

The bank load copies buffer words ``{load_half, load_side, w}`` for
``w = 0 .. WORDS-1`` into tower-bank entries ``6w`` to ``6w+5`` (entries at
or above ``ENTRIES`` are dropped). It starts when a ``load_valid`` word
moves out of L3, and from then on runs from a counter in the tile that the
stall does not hold, one buffer read a cycle. Each read's data is captured
in the cycle it appears. The last bank write is at most ``WORDS + 3``
cycles after the start edge, and no pass-1 gather may read the bank before
it.

Tower buffer
~~~~~~~~~~~~

Each tile holds one ``fakeregfile_64x64``. Address ``{half, side, word}``,
word ``w`` holding entries ``6w`` to ``6w+5`` in bits 59:0. A fill bus write
sets only the towers that its mask names. At most one fill bus writes a tile
in a cycle; the top guarantees this.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - content
   * - ``u_tileK/u_buffer``
     - ``fakeregfile_64x64``
     - tower buffer of tile K, both halves and sides
   * - list SRAMs 0 to 2
     - ``fakeram7_128x64``
     - list row bits 63:0, 127:64 and 191:128
   * - ring-sum SRAMs 0 and 1
     - ``fakeram7_128x64``
     - pass-1 ring sums of tiles 0 to 3 and 4 to 7, row = seed
   * - jet FIFO
     - ``fakeregfile_128x64``
     - jet and trailer words

A list row holds the gather list in bits 97:0 (slot ``i`` at ``7i+6 : 7i``),
the compare list in bits 139:98 (slot ``j`` at ``98+7j+6 : 98+7j``), the
tie bits in 145:140 and the core flag in bit 146. Bits 191:147 are zero. A
ring-sum row holds tile ``t`` in bits ``14(t mod 4)+13 : 14(t mod 4)`` as
``{flag, sum[12:0]}``.

Registers
---------

AXI4-Lite on ``clk_cfg``, 32-bit data. Addresses below 0x400 are registers.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 run
   * - 0x004
     - STATUS
     - RO
     - 
     - bit 0 idle (feeders and sequencer idle, both buffer halves empty), bit 1 core in reset
   * - 0x008
     - THRESHOLD
     - RW
     - 10
     - bits 12:0, seed threshold in 0.5 GeV counts
   * - 0x00C
     - ROW_COUNT
     - RW
     - ``ENTRIES``
     - bits 6:0, list rows a side, 1 to ``ENTRIES``
   * - 0x010
     - EVENTS
     - RO
     - 0
     - events completed (trailer written)
   * - 0x014
     - JETS
     - RO
     - 0
     - jet words written (trailers not counted)
   * - 0x018
     - STALL_CYCLES
     - RO
     - 0
     - cycles with ``stall`` high
   * - 0x01C
     - BACKPRESSURE_CYCLES
     - RO
     - 0
     - cycles with ``jet_valid`` high and ``jet_ready`` low
   * - 0x020
     - MALFORMED
     - RO
     - 0
     - events dropped by the feeders
   * - 0x024
     - INFO
     - RO
     - 
     - bits 7:0 ``ENTRIES``
   * - 0x040 + 4r
     - HALO_MAP r
     - RW
     - 0
     - halo slots ``5r`` to ``5r+4``, slot ``5r+i`` in bits ``6i+5 : 6i``

Halo slot ``h`` fills bank entry ``64 + h``. Slots ``0`` to ``HALO/2 - 1``
take core tower ``map[h]`` of octant ``k-1 mod 8``, the others core tower
``map[h]`` of octant ``k+1 mod 8``.

Addresses 0x400 to 0xFFF are the list window. Bits 11:10 select list SRAM
``bits[11:10] - 1``, bits 9:3 the row and bit 2 the half of the 64-bit word.
A write of the lower half fills a staging register, and a write of the upper
half writes ``{upper, staging}`` to the SRAM. A read returns the addressed
half of the SRAM word. The window reads or writes the SRAM only while run is
clear and the sequencer is idle, and never while the core is in reset;
otherwise the access ends with SLVERR and changes nothing.

The counters count on ``clk_core`` and a read returns a snapshot held for a
whole ``clk_cfg`` cycle.
