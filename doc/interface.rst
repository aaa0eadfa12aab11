Pyramid-FJF interface
=====================

Pyramid-FJF is one block, ``pyramid_fjf``, holding eight hardened copies of
the tile ``fjf_tile``. Here are the ports of both levels, the formats that
cross them, the tile pipeline and the register map, with the outcome wherever
two requests can meet. Times are in cycles of ``clk_core`` unless a line
says otherwise. ``ENTRIES`` is the number of tower-bank entries per octant
(96 in this build), ``HALO = ENTRIES - 64`` and ``WORDS = ceil(ENTRIES / 6)``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 1.125 GHz (888.9 ps)
   * - ``clk_cfg``
     - in
     - register clock, 562.5 MHz, divided from ``clk_core`` outside the block
       with rising edges aligned
   * - ``core_rst_n``
     - in
     - reset of the core, active low, synchronous to ``clk_core``, at least 2
       ``clk_core`` cycles
   * - ``cfg_rst_n``
     - in
     - reset of the registers, active low, synchronous to ``clk_cfg``, at least
       1 ``clk_cfg`` cycle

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
     - tower word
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
     - jet or trailer word
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - 1, 1, 12
     - in, out, in
     - ``clk_cfg``
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
       ``axi_wstrb[3:0]``
     - 1, 1, 32, 4
     - in, out, in, in
     - ``clk_cfg``
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 1, 1, 2
     - out, in, out
     - ``clk_cfg``
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - 1, 1, 12
     - in, out, in
     - ``clk_cfg``
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
       ``axi_rresp[1:0]``
     - 1, 1, 32, 2
     - out, in, out, out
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
     - chains 0 to 3 in the top (chain 3 holds the ``clk_cfg`` flops), chain
       ``4 + 2k + j`` is chain ``j`` of tile ``k``

The RTL drives ``scan_out`` low. Scan flops are swapped in and stitched by
the flow.

Streams
~~~~~~~

Both tower streams and the jet stream transfer a word on each ``clk_core``
edge at which valid and ready are both high.

- ``tower_a_ready`` and ``tower_b_ready`` come from flops and do not depend
  on valid. The sender may raise or drop valid, and change data, in any
  cycle. The block reads data only in a cycle in which it takes the word.
- ``jet_valid`` and ``jet_data`` come from flops. Once ``jet_valid`` is high
  it stays high, and ``jet_data`` stays unchanged, until the word is taken.
  ``jet_ready`` may change in any cycle.

Tower word
~~~~~~~~~~

Each side streams 86 words an event. Octant ``k`` holds stream towers
``64k`` to ``64k + 63``, so tower ``t`` of the stream is in word ``t / 6``,
slot ``t mod 6``. The last word carries towers 510 and 511 in slots 0 and 1,
and its slots 2 to 5 are ignored.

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
     - tower in slot ``i`` (0 to 5), 10-bit unsigned, 0.5 GeV a count, 1023
       saturated

The tag of word 0 is the tag of the side event. A side event is whole when it
has a start flag on word 0, a last flag on word 85 and neither flag on any
other word. A last flag on a start word is ignored. The two sides start an
event together, once both start words are waiting, their tags are equal and
the next buffer half is free. Each drop below adds one to MALFORMED:

- a last flag before word 85, or none on word 85, on either side drops the
  event on both sides,
- a start flag inside the event on either side drops the event on both
  sides, and that start word begins the next event,
- when the two waiting start words carry different tags, the older side
  drops its event and hunts for its next start word, while the other side
  waits at its start word. Side B is older if ``(tag_A - tag_B) mod 4`` is 1
  or 2, and side A is older if it is 3.

Words taken while a side hunts for a start flag are discarded and not
counted.

A side that loses start flags hunts past whole events, so it runs ahead of
the other side by the events it skipped. The tag rule brings the two sides
back in step only for small drifts. In every other case they end up paired
four events apart, because a two-bit tag can't tell them from sides in step:

.. list-table::
   :header-rows: 1

   * - side ahead, by events
     - events dropped (MALFORMED)
     - outcome
   * - A by 1, A by 2
     - 1 or 2, on side B
     - back in step
   * - B by 1
     - 1, on side A
     - back in step
   * - A by 3
     - 1, on side A
     - side A four events ahead
   * - A by 4
     - none
     - side A four events ahead
   * - B by 2, B by 3, B by 4
     - 2, 1 or none, on side B
     - side B four events ahead

Sides four events apart pair every later event wrongly: side A's event
``n + 4`` with side B's event ``n``, or the reverse. Each such event is whole,
so it is accepted, numbered in turn and processed, and its jets mix the two
sides of different crossings. The jet and trailer words carry no tag and the
event numbers stay consecutive, so the receiver can't tell these events from
good ones, and MALFORMED counts no more than for a drift that recovers. The
drift lasts until the links are brought back in step. A core reset does not
do that, because each side then hunts for its own next start word. The
links must therefore keep the loss of start flags within the cases that come
back in step. Release 1.1 shows such a drift at the registers (next
section).

An event is accepted when both of its sides are whole. The event number
counts accepted events from 0 after ``core_rst_n`` and wraps at 16 bits.

Sides out of step (change for release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 records the events that each side skips and shows when the two
sides are paired out of step. It changes no pairing, drop, event number or
jet word, so every stream gives the same jets and the same MALFORMED count
as in release 1.0. The block does not bring the sides back in step itself.
Its count of events rests on flags that a faulty link can also corrupt, and
dropping events on a wrong count would put sides that were in step out of
step. The links must be brought back in step by the chip (see the
integration notes).

A side owes a last flag from a core reset, from the drop of its start word
on unequal tags, and from the drop of an event that it had begun (a framing
error on either side), unless the word that ended the event for it was its
word 85. It stops owing when it takes a word with a last flag while it
hunts, and when a start word reaches its head. A word with a last flag that
a side takes while it hunts, and does not owe, is a skipped event: the side
lost that event's start flag and passed the whole event. Each skipped event
adds one to SKIPPED_A or SKIPPED_B, which saturate at 65,535.

A side passes an event when it skips it or drops its start word on unequal
tags. The block keeps the difference, modulo 64, between the events that
side A and side B have passed (DRIFT). Events dropped on both sides by a
framing error, and paired events, leave it unchanged. A pairing of two start
words (equal tags) is one of two kinds:

- A reference. The sides are taken as in step there, and DRIFT becomes 0.
  The first pairing after each of these is a reference: a core reset, a
  start word that reaches a side's head while that side owes a last flag,
  and a write of STEP_CLEAR bit 1. A start word found while a side owes can
  be a start flag set in error or the next event's start after lost words,
  and the block can't tell which.
- Judged, otherwise. A DRIFT of 0 means in step. A DRIFT that is a multiple
  of 4 but not 0 means that the sides are paired that many events apart:
  the pairing sets STATUS bit 2 (OUT_OF_STEP), and DRIFT is kept, so every
  later judged pairing sets the bit again until the sides are back in step.
  A DRIFT that is not a multiple of 4 can't come from lost start flags,
  because equal tags mean a drift of a multiple of 4. The pairing then
  becomes a reference instead, and the bit is not set.

STATUS bits 13:8 read DRIFT as a signed number, side A ahead when positive,
so software can tell how far and which way the sides are apart. Lost start
flags alone give DRIFT exactly, and sides in step never set the bit. A last
flag that is lost on word 85 leaves the event's remaining words to the hunt
without a debt, so a skip that follows is still counted. A last flag set in
error before word 85 leaves the side owing, and the real one pays. A last
flag after word 85 counts as a skipped event, and the next pairing is then
a reference. The table gives the outcome of a drift of one to eight events
after a reference, made by lost start flags on one side between two
pairings.

Losses on both sides add up in the difference. Between two pairings, ``a``
start flags lost on side A and ``b`` on side B give the row of a drift of
``a - b``, and equal losses (the same events' start flags on both sides)
keep the sides in step with both skip counts raised. Across pairings the
difference carries on: sides four apart that later lose four more start
flags on the side behind come back in step, and pairings from then on
leave bit 2 as it is. A drift of a multiple of 64 events is not seen.

What the sign does not show:

- a drift of a multiple of 64 events,
- a drift that arises before a reference, or that a reference takes as in
  step: one before the first pairing after a core reset, one made together
  with a start flag set in error or a framing error that leaves a side
  owing, and one that a start flag set in error makes by itself. A start
  flag set in error inside an event, with a tag two or three ahead of the
  event's, can leave the sides four events apart through the tag rule alone,
  and the sign then stays clear,
- events that lose both flags, which leave no mark in the flags that the
  block takes.

Around the resets:

- ``core_rst_n`` resets each side to owing a last flag and DRIFT to 0, and
  the next pairing is a reference. The block takes no word while the side is
  in reset, so a start flag lost then is never seen. After the reset, a side
  that loses the start flag of its first event passes that event as the
  remainder of the one that the reset cut, and it is not counted. A later
  loss before the first pairing is counted as skipped, but it can't set the
  bit, since that pairing is a reference. A drift of four or more that
  arises before it goes unseen, as in release 1.0. SKIPPED_A, SKIPPED_B and
  bit 2 are kept through the reset, like the counters.
- ``cfg_rst_n`` clears SKIPPED_A, SKIPPED_B and bit 2 like the counters, and
  does not reach the feeders. A drift that stands is seen again at the next
  judged pairing.

The skip counts and bit 2 count on ``clk_core`` like the other counters
(see Counters). The cycle that a skip marks is the one in which the side
takes the word with the last flag, and the cycle that bit 2 marks is the one
of the pairing. DRIFT is read as it stands at the ``clk_cfg`` edge on which
``axi_rvalid`` rises. A write to STEP_CLEAR with ``axi_wstrb[0]`` high acts
on the two ``clk_core`` edges that end the ``clk_cfg`` cycle beginning with
the edge that offers its response. Bit 0 set clears SKIPPED_A, SKIPPED_B and
bit 2 on those edges. Bit 1 set makes the next pairing after them a
reference. The order of the clear and a skip or pairing whose pulse reaches
a count or bit 2 on those edges is free, because the ports do not show the
cycle of a pairing. Later skips and pairings count. A read started after the
write returns the cleared values, except for pulses of later cycles.

Software brings sides out of step back as follows. It clears run, waits for
STATUS to show idle, has the chip bring the two links back in step, writes
STEP_CLEAR with bits 0 and 1 set, and sets run again. A link may have
delivered the first two words of one event when STATUS shows idle (see
Settings while events run). Bit 2 and DRIFT then show any new drift from the
next judged pairing on. A core reset alone does not help, since the first
pairing after it takes the sides as in step wherever they are.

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
   * - 62
     - 0
     - saturated jet in the event (release 1.7)
   * - 61:55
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
     - bits 12:11 zero, bits 10:0 jet count of the event (both sides)

An event gives its side A jets, then its side B jets, then its trailer. Within
a side, jets come in list row order, and within one row in octant order,
lowest first. Events leave in the order in which they were accepted. No jet
and no trailer is ever dropped, whatever ``jet_ready`` does.

Saturated jet flag (change for release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 marks an event that holds a saturated jet in its trailer, so
that the chip's trigger can read it from one word instead of scanning the
event's jets. Trailer bit 62 is 1 when at least one jet word of the event,
of side A or side B, has its seed sum saturated (bit 27) or its ring sum
saturated (bit 13). It is 0 otherwise, also for an event without jets.
Jet words keep bit 62 at 0. Nothing else changes at the ports or in the
registers. The jet words, the jet count, the order of the words, the
counters and the register map are those of release 1.6.

The compactor keeps the flag. It is set on the edge that writes a jet word
with bit 27 or bit 13 set into the jet FIFO, and cleared on the edge that
writes the event's trailer, which carries the value that the flag had
before that edge. The compactor writes one word a cycle, so a saturated jet
that is the last jet word before its trailer sets that trailer's bit.

- Backpressure. The bit does not change while ``jet_ready`` is low,
  because it travels in the trailer word stored in the jet FIFO. Jet words
  of the next event that are written behind a waiting trailer do not
  change it.
- ``core_rst_n``. The reset clears the flag, so a saturated jet written
  before a core reset does not set the bit of the first trailer written
  after it. That trailer belongs to a later event, because the events that
  the reset cuts are lost (see Resets at the ports). A trailer written
  before the reset and taken in the first two cycles of the pulse is
  delivered with its bit as it was written.
- ``cfg_rst_n`` does not reach the flag.

Release 1.6 and every earlier release write bit 62 as 0 in every trailer,
whatever its jets. No register tells the releases apart, so the chip must
know which release it carries. On release 1.6 or earlier a 0 does not mean
that the event has no saturated jet, and a trigger that needs to know reads
bits 27 and 13 of the jet words.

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
     - the seed is a core seed and may become a candidate
   * - ``list_index``
     - 98
     - in
     - 14 slots of 7 bits, slot ``i`` at ``7i+6 : 7i``, 127 an empty slot
   * - ``list_tie``
     - 6
     - in
     - pass 2, tie direction of compare slots 0 to 5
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
     - the sum includes a saturated tower
   * - ``result_sum``
     - 13
     - out
     - pass 1 ring sum, pass 2 seed sum
   * - ``result_candidate``
     - 1
     - out
     - pass 2, the seed is a jet candidate
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     - the tile's two chains, ``scan_out`` driven low by the RTL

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
     - list input register at the pins (``list_*``, ``load_*``,
       ``threshold``)
   * - L4
     - gathered operands. Pass 1 takes the 14 towers of the gather list, pass
       2 the seed's own sum and the six compare sums from the seed-sum bank.
   * - X1
     - pass 1, first adder stage. Pass 2, compare stage.
   * - X2
     - pass 1, seed sum and ring sum, and the seed sum written to the
       seed-sum bank at row ``list_seed``. Pass 2, candidate decision. X2
       drives ``result_*``.

A list word taken into L3 on edge ``e`` appears on ``result_*`` after edge
``e + 3``, counting only edges at which ``stall`` is low, and stays there
until the next such edge. A pass-2 gather at L4 reads the seed-sum bank on
the edge that captures L4, so the sequencer leaves at least two empty list
cycles between the last pass-1 word and the first pass-2 word of a side. In
the top the eight results are registered once more in the centre (X3) on
the same edges, and the compactor and the ring-sum SRAMs take them from
there.

Pass 1 forms the seed sum of gather slots 0 to 5 and the ring sum of slots
6 to 13. A sum is exact in 13 bits, an empty slot (127, or any index at or
above ``ENTRIES``) adds nothing, and the sum's flag is set if any tower it
adds is 1023. Pass 2 marks a candidate when ``list_core`` is set, the seed
sum is at least ``threshold``, and for each compare slot ``j`` that is not
empty the seed sum is greater than the neighbour's sum (``list_tie[j]`` set)
or greater than or equal to it (``list_tie[j]`` clear). A compare slot that
names a row at or above the event's row count compares with the sum that
pass 1 last wrote there, unknown after power-up. Flags take no part in
comparisons. The threshold used is the one taken into L3 with the list
word.

Bank load
~~~~~~~~~

The bank load copies buffer words ``{load_half, load_side, w}`` for
``w = 0 .. WORDS-1`` into tower-bank entries ``6w`` to ``6w+5`` (entries at
or above ``ENTRIES`` are dropped). It starts when a ``load_valid`` word
moves out of L3, and from then on runs from a counter in the tile that the
stall does not hold, one buffer read a cycle. Each read's data is captured
in the cycle it appears. The last bank write is at most ``WORDS + 3``
cycles after the start edge, and no pass-1 gather may read the bank before
it. A pass-1 word ahead of the load word in the list path gathers before the
load's first bank write.

Tower buffer
~~~~~~~~~~~~

Each tile holds one ``fakeregfile_64x64``. Address ``{half, side, word}``,
word ``w`` holding entries ``6w`` to ``6w+5`` in bits 59:0. A fill bus write
sets only the towers that its mask names.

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

AXI4-Lite on ``clk_cfg``, 32-bit data. Addresses below 0x400 are registers,
and address bits 1:0 are ignored.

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
     - bit 0 idle (no event paired and unfinished, both buffer halves empty,
       nothing in the sequencer), bit
       1 core in reset. In 1.1, bit 2 out of step (sides were paired out of
       step, until cleared through STEP_CLEAR) and bits 13:8 DRIFT (signed,
       see Tower word).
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
     - events completed (trailer written to the jet FIFO)
   * - 0x014
     - JETS
     - RO
     - 0
     - jet words written to the jet FIFO, trailers not counted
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
   * - 0x028
     - SKIPPED_A
     - RO
     - 0
     - 1.1: bits 15:0, events that side A skipped, saturating at 65,535
   * - 0x02C
     - SKIPPED_B
     - RO
     - 0
     - 1.1: bits 15:0, events that side B skipped, saturating at 65,535
   * - 0x030
     - STEP_CLEAR
     - W
     -
     - 1.1: bit 0, write 1 to clear SKIPPED_A, SKIPPED_B and STATUS bit 2.
       Bit 1, write 1 to make the next pairing a reference. Reads return 0.
   * - 0x040 + 4r
     - HALO_MAP r
     - RW
     - 0
     - halo slots ``5r`` to ``5r+4``, slot ``5r+i`` in bits ``6i+5 : 6i``,
       ``r`` from 0 to ``ceil(HALO / 5) - 1`` (0 to 6 in this build)

Halo slot ``h`` fills bank entry ``64 + h``. Slots ``0`` to ``HALO/2 - 1``
take core tower ``map[h]`` of octant ``k-1 mod 8``, the others core tower
``map[h]`` of octant ``k+1 mod 8``.

Unused bits read as 0. ``axi_wstrb`` selects the bytes that a write changes
in an RW register and in the staging register. The counters are 32 bits and
wrap.

An access ends with SLVERR and changes nothing when:

- the address is not in the map above,
- a write goes to a read-only register,
- a write would leave ROW_COUNT at 0 or above ``ENTRIES``,
- a list window access is refused, as below.

A read that ends with SLVERR returns 0.

List window
~~~~~~~~~~~

Addresses 0x400 to 0xFFF are the list window. Bits 11:10 select list SRAM
``bits[11:10] - 1``, bits 9:3 the row and bit 2 the half of the 64-bit word.

- A write of the lower half fills a staging register and does not touch the
  SRAM, so it always ends with OKAY. There is one staging register for the
  whole window.
- A write of the upper half writes ``{upper, staging}`` to the addressed row.
  It must carry all four strobes, or it ends with SLVERR. An upper-half
  write leaves the staging register as it is.
- A read returns the addressed half of the SRAM word, with one SRAM read for
  each half.

An upper-half write or a read reaches the SRAM only while run is clear, the
sequencer is idle and the core is not in reset. Otherwise it ends with SLVERR
and changes nothing. The list window is the only path to the list SRAMs from
outside.

Counters
~~~~~~~~

The counters count on ``clk_core``. A pulse from the core reaches the count
two ``clk_core`` edges after the cycle it marks. A read returns the counter's
value at the ``clk_cfg`` edge on which ``axi_rvalid`` rises and holds it until
the response is taken, so the 32 bits always belong to one edge. Two counters
read one after the other come from different edges.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - list window and sequencer on one list SRAM
     - The window reaches an SRAM only while the sequencer is idle and run is
       clear, and the sequencer starts no event while it serves a window
       access. If a half completes while a window access waits, the order is
       free. The access either ends before the event's first list read or
       ends with SLVERR.
   * - AXI read and write arriving in one cycle (the read's address and the
       later of the write's address and data taken on one ``clk_cfg`` edge),
       same register or list window word
     - The write is served first. The read returns the new value.
   * - AXI read and write arriving in one cycle, other addresses
     - The write is served first. Both complete.
   * - counter read while the counter counts
     - The read returns the count at one edge (see Counters). Pulses after
       that edge show in the next read.
   * - both fill buses on one tile
     - Never in one cycle. The feeders hold side B. The tile's behaviour for
       such a write is undefined, and its buffer write is checked by an
       assertion.
   * - fill write and bank load on one buffer half
     - Never. A half is written only after the sequencer released it, and it
       is loaded only while it is complete.
   * - ring-sum write (pass 1) and read (pass 2)
     - Never in one cycle. Both are issued when a result vector is taken, one
       vector a cycle.
   * - trailer and jets of one cycle
     - The trailer follows every jet of its event.

Settings while events run
~~~~~~~~~~~~~~~~~~~~~~~~~

An event starts in the tiles when the sequencer issues its first pass-1 row
(the cycle before that row enters L0, three cycles before it is at L2), and
it takes THRESHOLD and ROW_COUNT in that cycle for both of its sides. A
register changes on the ``clk_cfg`` edge that offers the write's response,
so an event that starts in or after the first cycle of the response takes the
new value, and an event that started before keeps the old one.

Each side takes the halo map a few cycles after its start word, as the first
buffer word of its event is formed. HALO_MAP is written one register at a
time, so a change while events are taken can give one event a map that
mixes old and new slots, or sides with different maps. Software changes the
halo map only while STATUS shows idle with run clear.

A write that sets run lets the feeders take the next start word on each side.
With run clear a side takes no word at an event boundary, and a core reset
leaves it at one. Ready follows a write that clears run from the second
``clk_core`` cycle of its response, so a side can then hold the start word and
the next word of one unpaired event, which pairs first when run is set again.
Events already buffered are processed, and STATUS shows idle once no event is
paired and unfinished, both halves are empty and the sequencer has issued the
last row. The last event's jet words may still be on their way to ``jet_data``
then.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - ``core_rst_n`` low
     - ``cfg_rst_n`` low
   * - tower streams
     - Ready is low and no word is taken. Events in the buffers and partly
       taken are lost, with any word taken in the first two cycles of the
       pulse. After the reset each side hunts for a start flag, and event
       numbers start again at 0.
     - No effect.
   * - jet stream
     - ``jet_valid`` is low. A word taken in the first two cycles of the
       pulse is delivered. Words in the FIFO and the skid are lost, and a word
       on the pins that is not taken by the end of the 2nd cycle is
       withdrawn.
     - No effect.
   * - AXI channels
     - Accepted as usual. STATUS bit 1 is set.
     - Every ready and valid is low. A transaction in progress is abandoned
       and gets no response.
   * - list window
     - A read or upper-half write that the registers start while STATUS
       shows the core in reset ends with SLVERR and leaves the row
       unchanged. A write that the sequencer finished before its reset ends
       with OKAY.
     - A window write that the sequencer already took completes in the SRAM.
       The staging register keeps its contents.
   * - settings
     - Kept.
     - Returned to their reset values. An event that started in the tiles
       keeps its threshold and row count, and a side event in progress keeps
       its halo map. Later events take the reset values.
   * - counters
     - Kept. They go on counting pulses from before the reset.
     - Cleared.
   * - SKIPPED_A, SKIPPED_B, STATUS bit 2, DRIFT (1.1)
     - The counts and bit 2 are kept, as the counters. DRIFT is reset to 0
       with the feeders, each side owes a last flag, and the next pairing is
       a reference.
     - The counts and bit 2 are cleared, as the counters. DRIFT is kept.

The ports of the core follow ``core_rst_n`` through the first of its two
register stages, and the units behind them through the second, so each port
is quiet one edge before its unit is reset and stays quiet until that unit
has left reset. The AXI channels take ``cfg_rst_n`` straight from the pin.
The settings and counters take it through one ``clk_cfg`` register. Cycles
below are of the reset's own clock, counted from the first cycle in which the
pin is low, or high again.

.. list-table::
   :header-rows: 1

   * - port
     - low pin, first cycle of the port's reset state
     - high pin, first cycle the port may transfer
   * - ``tower_a_ready``, ``tower_b_ready`` low
     - 3rd
     - 4th
   * - ``jet_valid`` low
     - 3rd
     - 4th, with a word of an event taken after the reset
   * - STATUS bit 1 set
     - 3rd
     - 3rd (cleared)
   * - ``axi_awready``, ``axi_wready``, ``axi_arready`` low
     - 1st
     - 1st
   * - ``axi_bvalid``, ``axi_rvalid`` low
     - 1st
     - with the response to an access taken after the reset

The feeder queues and the output skid are reset on the edges that end the 3rd
cycle of the pulse to the 2nd cycle after it, and no tower or jet word passes
on those edges. With the 2-cycle minimum pulse the first cycle after the
pulse is the 3rd cycle from its start. A tower word offered then waits, with
ready low, and is taken from the 4th cycle after the pulse on. A word taken
on a tower port in the first two cycles of the pulse belongs to the event
that the reset drops. The side discards the rest of that event while it hunts
for the next start flag.

The settings are reset on the ``clk_cfg`` edge that ends the first cycle
after a ``cfg_rst_n`` pulse, and no response is offered on that edge. An
access offered in the first cycle after the pulse is taken on that edge and
answered as usual. The tiles follow the top's units by one more cycle at both
ends of ``core_rst_n``.

Resets during a transfer between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A setting crosses from ``clk_cfg`` to ``clk_core`` when the registers start
the write, one ``clk_cfg`` edge after they have taken both its address and its
data, and the core reads it on its own edges from then on. The core takes run
and the halo map as the two sides of an event pair, and threshold and row
count as the event starts in the tiles. A write whose address and data were
both taken has started if ``cfg_rst_n`` is still high at the next ``clk_cfg``
edge. Its response is lost if the pin falls before the response is taken.

.. list-table::
   :header-rows: 1

   * - transfer
     - ``core_rst_n``
     - ``cfg_rst_n``, alone or with ``core_rst_n``
   * - run, halo map
     - The write ends with OKAY and the register keeps the value. The
       feeders take the next start word on each side once ready is high
       again, and pair them with the map and run that the registers hold
       then.
     - A pairing needs run set, and run and the map return to their reset
       values on the same edge. An event that paired before that edge keeps
       the map it took and is processed, unless ``core_rst_n`` drops it. No
       further event pairs until run is written again.
   * - threshold, row count
     - The write ends with OKAY and the register keeps the value. The event
       in the tiles is lost, and the next event takes the register's value.
     - An event that starts in the tiles before the registers are reset runs
       with the values they held as it started, the old ones or the written
       ones. An event that starts later takes the reset values (10 and
       ``ENTRIES``), or the value of a write started after the reset.
   * - list window, upper half
     - A write that the registers start while STATUS shows the core in reset
       ends with SLVERR and leaves the row unchanged. Any other write ends
       with OKAY and the row written, or, if the reset reaches the sequencer
       before it writes, with SLVERR and the row unchanged.
     - The row takes ``{upper, staging}`` exactly when the write has started,
       unless ``core_rst_n`` is low too and reaches the sequencer first (see
       below). The staging register keeps a lower half whose write has
       started.
   * - counter read
     - The read is answered as under "Counters". Pulses marked before the
       reset still reach the count.
     - A read not answered before the pulse gets no response. The counters
       start again from 0 with the pulses of the cycles that begin at or
       after the first ``clk_cfg`` edge at which the pin is high. In 1.1
       this holds for SKIPPED_A and SKIPPED_B too.
   * - STATUS read
     - Bit 1 reads 1 when the ``clk_cfg`` edge on which ``axi_rvalid`` rises
       ends the 3rd cycle of the pulse or any later cycle up to the 2nd after
       it. Bit 2 (1.1) is kept, as the counters. DRIFT is reset to 0 with
       the feeders.
     - A read not answered before the pulse gets no response. Bits 0 and 1
       and DRIFT are the core's and do not change. Bit 2 (1.1) starts again
       from 0 as the counters do.
   * - STEP_CLEAR write (1.1)
     - The write ends with OKAY. Bit 0 clears SKIPPED_A, SKIPPED_B and bit 2,
       which ``core_rst_n`` does not reset. Bit 1 makes the next pairing a
       reference, which the core reset does anyway.
     - A write that has started acts as under ``core_rst_n`` alone. Its
       response is lost if the pin falls before the response is taken.

With both resets together the core loses its events as under ``core_rst_n``,
and the registers and the window follow the ``cfg_rst_n`` column.

The sequencer writes a window row on the second ``clk_core`` edge after the
registers start the write. It refuses the access, and leaves the row
unchanged, if ``core_rst_n`` is low at the edge on which the registers took
the write's last channel or at any of the three edges after it. A write that
it does make keeps its done flag up until a ``clk_cfg`` edge has seen it,
so under ``core_rst_n`` alone that write ends with OKAY and every refused one
with SLVERR. No row is written at an edge at which the sequencer is reset.
