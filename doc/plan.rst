Pyramid-FJF specification
=========================

Pyramid-FJF finds jets in the two forward calorimeters for the Level-1 jet
feature extractor. One block, ``pyramid_fjf``, serves both forward sides and
receives one event every 18 bunch crossings (506 cycles of ``clk_core``).
Each side is cut into eight octants. Tile ``k`` (``fjf_tile``, eight hardened
copies ``u_tile0`` to ``u_tile7``) holds octant ``k`` of both sides, and the
eight tiles run in lockstep on one list word a cycle that the top broadcasts.
The target is ASAP7 at 1.125 GHz.

Ports, word formats, the tile pipeline and the register map are fixed in the
Pyramid-FJF interface note. This specification gives the function, the
schedule, the budgets and the floorplan behind them. Shared sizes are in
``rtl/fjf_pkg.sv`` and the size parameter is ``ENTRIES``, the tower-bank
entries per octant. The requirements planned 80 and accept 64 to 96. We
build 96, because the first synthesis gave a tile well below the planned
cell count and 96 comes nearest to it (see Size). Then ``HALO`` is 32, 16
from each neighbour, and ``WORDS`` is 16. We write ``R`` for the row count
of an event, which is 1 to ``ENTRIES``.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
     - macros
   * - top
     - ``pyramid_fjf``
     - 1
     - 14,000
     - 5 x ``fakeram7_128x64``, 1 x ``fakeregfile_128x64``
   * - tile
     - ``fjf_tile``
     - 8
     - 26,000
     - 1 x ``fakeregfile_64x64``

Function
--------

Feeders
~~~~~~~

The feeders (``fjf_feeders``, west strip of the top) take the two tower
streams, ``tower_a_*`` for side A and ``tower_b_*`` for side B. A side of an
event is 86 words of six towers, with a start flag on word 0, a last flag on
word 85 and a two-bit event tag on every word. After a core reset, and after
any dropped event, a side discards words until it sees a start flag.

Both sides start an event together. Each side holds its start word at the
head of its queue until the other side's start word is there too, the tags
match and the buffer half is free. A framing error on either side drops the
event on both sides. The drop rules and how MALFORMED counts them are given
under "Tower word" in the interface note.

Each tower is written to the buffer of its own tile and, where the halo map
names it, to the halo entries of the two neighbouring tiles. Octant ``k``
begins at stream position ``4k mod 6``, so the feeders rotate towers into
whole buffer words before writing (11 core words a tile and side) and collect
each tile's halo towers into whole words (words 10 to 15). Word 10 holds core
entries 60 to 63 and halo entries 64 and 65. Word 13 holds halo entries 78
and 79 from one neighbour and 80 to 83 from the other. Each part of these two
words is written on its own with its tower mask, so a tile takes 7 halo
writes a side. That is 18 bus writes a tile and side, 144 a side and event.

Two fill buses carry the writes, ``fill_a_*`` for side A and ``fill_b_*`` for
side B, each shared by the eight tiles with a valid bit for each tile. At
most one bus writes a given tile in a cycle. Side A always has its bus, and
side B waits while side A writes the same tile. With both streams in step
this leaves side B about one octant (18 writes) behind, and from then on
the two buses write different tiles. Side B's link carries the lag, with
its ready low.

A register stage in the centre (``fjf_fill_repeater``) retimes both buses on
their way to the far tiles. It delays the buffer writes by one cycle but not
the half's complete flag. The last write of a half still reaches the buffer
two edges before the first buffer read of the bank load that follows, and
the stall can only delay that load.

Events go to buffer halves 0, 1, 0, 1 in the order in which they are
accepted, and the sequencer consumes them in the same order.

The feeders follow four rules that a review of the plan added (the design
review table lists them as R12 to R15):

- **Skewed streams.** After a core reset, or after a lost start flag on one
  link, the two sides can be one event apart. On a tag mismatch only the side
  whose tag is older (modulo 4) is discarded up to its next start word, and
  the other side waits at its start word. The feeders then lose one or two
  events and recover, as long as side A is at most two events ahead or side
  B one. A two-bit tag can't order larger drifts, and the sides then pair
  four events apart (see "Tower word" in the interface note).
- **Filled flags.** Each buffer half has a filled flag for each side. The flag
  is set when that side starts writing the half and cleared when the event in
  the half is released or dropped. A side waits, with its ready low, while its
  own flag on the half it would write next is set. A stream that runs ahead
  can't then overwrite an event that still waits for its other side. Since
  both sides start an event together, the two flags of a half are set and
  cleared on the same edges, and the RTL keeps them as one flag a half.
- **Run at event boundaries.** The feeders pair a new event only while run is
  set. Ready follows a run clear from the second ``clk_core`` cycle of its
  response, so a side can then hold the start word and the next word of one
  unpaired event, which pairs first when run is set again. After run is
  cleared, the events already buffered are processed.
- **Idle.** The block reports idle (STATUS bit 0) when no event is paired and
  unfinished, both buffer halves are empty and the sequencer has nothing in
  flight. Idle opens the list window and makes a change of the halo map safe.

Each side takes the halo map as the first buffer word of its event is
formed, a few cycles after its start word, and keeps it for that event.
Software changes the map only while the block is idle with run clear, so
both sides of an event always see the same map.

Tower buffer
~~~~~~~~~~~~

Each tile holds one ``fakeregfile_64x64``, addressed ``{half, side, word}``.
Word ``w`` holds bank entries ``6w`` to ``6w+5``, so at 96 entries a side
fills all 16 words of its quarter. The feeders write one half while the
tiles read the other. A half is written again only after the sequencer has
released it, which happens once side B of its event has been loaded into the
tower banks.

List sequencer and bank load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer (``fjf_sequencer``, centre of the top) holds the lists in three
``fakeram7_128x64`` (one 192-bit row a seed) and reads one row a cycle. A row
holds the gather list (14 tower indices, six for the seed sum and eight for
the ring sum), the compare list (six seed indices, each with a tie bit) and a
core flag that keeps halo seeds from becoming candidates. The same lists serve
every octant and both sides.

Loading a side's towers from the buffer into the tower bank is a phase of its
own. The sequencer broadcasts one load word, and each tile then reads
``WORDS`` buffer words (16) from a local counter that the stall
does not hold, so all tiles stay in step. Pass 1 of a side starts only when
its load is done and its buffer half is complete. Pass 2 does not read the
tower bank, so the next side's load runs under it.

Tile
~~~~

The tower bank (``ENTRIES`` x 10 bits) and the seed-sum bank (``ENTRIES`` x
14 bits) are flip-flops. Pass 1 gathers 14 towers, forms the seed sum of
slots 0 to 5 and the ring sum of slots 6 to 13, writes the seed sum into the
seed-sum bank at the seed's row and sends the ring sum to the top. Pass 2
gathers the seed's own sum and up to six neighbour sums and flags a candidate
when the seed is a core seed, its sum reaches the threshold, and it is
greater than each neighbour whose tie bit is set and greater than or equal to
the others. Sums are exact in 13 bits, and a sum that includes a saturated
tower (1023) carries a flag that takes no part in comparisons.

Result side
~~~~~~~~~~~

Two ``fakeram7_128x64`` (ring-sum SRAMs, row = seed, tiles 0 to 3 and 4 to 7)
keep the pass-1 ring sums until the pass-2 decision. The output unit
(``fjf_output``) registers the eight tiles' results once more in the centre
(stage X3). It writes a row when a pass-1 vector is taken from X3 and reads
it when a pass-2 vector with a candidate is taken. One vector is taken a
cycle, so a read and a write never meet.

The compactor takes up to eight candidates a cycle and writes one jet word a
cycle, lowest octant first, into the jet FIFO (``fakeregfile_128x64``, 128
words). The FIFO drains to ``jet_*`` through a two-entry output skid at the
east pins. After the last pass-2 row of side B, a trailer word with the
event's jet count (both sides) follows the event's jets.

Registers
~~~~~~~~~

The register block (``fjf_regs``, east strip) is an AXI4-Lite slave on
``clk_cfg``. It holds run, the seed threshold, the row count, the halo map,
a window onto the list SRAMs and five counters. The counters count on
``clk_core``, because ``clk_cfg`` sees only every second core edge. The
sequencer takes the threshold and row count when an event starts in the
tiles, and the feeders take the halo map at their own start of event.

Event schedule and throughput
-----------------------------

The sequencer serves buffer halves in order 0, 1, 0, 1. A slot below is one
list word launched at L2, or one empty cycle. Without stalls the schedule of
one event is:

.. list-table::
   :header-rows: 1

   * - phase
     - slots
     - notes
   * - side A load word
     - 1
     - launched in the cycle after the half's complete flag rises, or with
       the first pass-2 row of the previous event's side B if the half is
       complete by then
   * - wait for the load
     - 19
     - the first pass-1 row is launched 20 cycles after the load word
   * - pass 1, side A
     - ``R``
     - gather lists, rows 0 to ``R-1``, the event's threshold launched with
       row 0
   * - drain
     - 2
     - the last seed sum is written at X2 before the first pass-2 gather at L4
   * - pass 2, side A
     - ``R``
     - compare lists, side B's load word launched with row 0
   * - pass 1, side B
     - ``R``
     - starts at once when ``R`` is at least 20, else 20 cycles after the
       load word
   * - drain
     - 2
     -
   * - pass 2, side B
     - ``R``
     - the last row carries ``meta_last``

The 20 cycles follow from the tile. Counting edges from the launch of the
load word, the word leaves L3 on the second edge, the last bank write comes
at most ``WORDS + 3`` (19) edges later, on the 21st, and a row launched 20
cycles after the load word reaches L4 on the 22nd. The sequencer mirrors the
load in a counter that the stall does not hold. Side B's half is released
(``half_release``) 21 cycles after side B's load word, once its buffer reads
are over. Each of these figures grows by one for every buffer word that
``ENTRIES`` adds.

With events back to back and the next half complete in time, every side A
load is launched under the previous event's pass 2 of side B, and the
interval between events is ``4R + 4`` cycles, 324 at 80 rows and 388 at 96.
The bench measures this interval between consecutive trailers as
``nostall_event_cycles``. With ``R`` below 20, side B's load is exposed too,
and the interval is ``2R + 44`` (46 at one row).

An event that finds the block waiting (the first after a reset, or a late
one) exposes its side A load. From the first cycle of the half's complete
flag to the last list word at L2 is then ``4R + 24`` cycles. The trailer
follows the last row through L3, L4, X1, X2 and X3, the compactor's two
registers, the FIFO and the output skid, 10 cycles more. One event then takes
``4R + 34`` cycles from its complete flag to its trailer at the pins, 354 at
80 rows and 418 at 96. That is the requirements' estimate of four cycles an
entry plus 34, and it stays within their bound of 360 at 80 rows.

A stall costs its own cycles and no more. Time that an event waits for its
data is not event time.

Ingest
~~~~~~

Each fill bus writes one buffer word a cycle. A side needs 144 bus writes an
event, so the bus, not the stream (86 words), sets the rate. Side B follows
side A by about one octant (18 writes), and a clash on one tile costs side B
a cycle. With both streams in step and a scattered halo map, ingest of one
event takes about 144 + 18 cycles plus the pipeline, the fill repeater and a
few clash cycles. The halo collectors take each word one edge after the bus,
so a side leaves its bus idle for one cycle after each octant's last core
word before its halo writes (8 cycles a side and event). A unit simulation of
the feeders measured 175 cycles, within the bound of 200.

The bound matters because a half is released early in the event that uses it
(under pass 2 of side A), and the next event but one must be in it before
the sequencer reaches it. With 200 cycles of ingest against event intervals
of 324 cycles at 80 rows and 388 at 96, the feeders don't set the pace.

Reference workload
~~~~~~~~~~~~~~~~~~

The sustained workload that measures throughput and gives the activity for
power is:

- tower ET drawn from an exponential distribution with a mean of 1 GeV (2
  counts), rounded, and held below 1023,
- eight jets a side and event, each of 20 to 150 GeV (uniform), placed at a
  random core seed of a random octant and spread over that seed's gather list
  (about 35% on the seed tower, 8% on each other seed slot and 3% on each
  ring slot, each share varied by up to 30%),
- a seed threshold of 5 GeV (THRESHOLD = 10),
- the natural halo map (below), all 96 rows, events offered back to back on
  both streams,
- ``jet_ready`` low in 10% of cycles at random.

The event time on this workload must stay within 506 cycles.

Test list geometry
~~~~~~~~~~~~~~~~~~

The tests use one list geometry, built by ``tests/gen_cases.py`` from a
model of the octant as a ring-and-sector grid:

- The 64 core towers of an octant lie on eight rings of 5, 6, 7, 8, 9, 9, 10
  and 10 towers (inner ring first), spread over a 45 degree sector. Tower
  ``t`` is numbered ring by ring.
- The natural halo map gives each tile the 16 core towers of each neighbour
  that lie nearest the shared edge. Halo entries are placed one sector to
  either side.
- Each seed's gather list is the seed itself, then its nearest entries within
  1.25 ring units (up to five, seed sum), then the next entries within 2.2
  units (up to eight, ring sum). Compare slots name the six nearest seeds
  within 1.6 units, with the tie bit set toward lower seed numbers.
- To reach every slot's decode with both used and empty indices, one gather
  slot is masked empty in 25% of the rows and one compare slot in 15%, and
  30% of the rows have their used and empty slots shuffled. About one empty
  gather slot in ten is written as an index from 96 to 126 rather than 127.
  Every gather slot from 1 to 13 is empty in at least one row.
- Seeds 0 to 63 carry the core flag. All 96 rows exist.

The ``registers``, ``rowcount`` and ``nostall`` runs use a second set of lists
that compares each seed only with lower seeds, so that any row count gives a
closed set of pass-1 sums.

Pipeline and stall
------------------

List path
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - content
   * - L0
     - centre
     - row address register
   * - L1
     - centre
     - list SRAM read
   * - L2
     - centre
     - broadcast launch register (``list_*``, ``load_*``, ``threshold``)
   * - L3
     - tile pins
     - list input register
   * - L4
     - tile
     - gathered operands (decode and 96-to-1 select)

From the address register to the gathered operands is four edges, against the
bound of five in the requirements. The spare cycle is kept for a repeater
stage on the broadcast or for a split of the select. Pass 1 then takes two
adder stages (X1, X2), and pass 2 a compare stage (X1) and a registered
decision (X2). The output unit registers the eight results in the centre
(X3) before the compactor and the ring-sum SRAMs see them, so that the long
wires from the tiles end on a register. The tile's pipeline and its latency
are in the interface note.

Stall rule
~~~~~~~~~~

The stall flop sits in the centre beside the compactor. Its output goes
straight to the ``stall`` pin of every tile, to the sequencer and to the
output unit's metadata pipeline. No stage of the list path (L0 to L4), of
the tile pipeline (X1, X2) or the centre's result register (X3) moves on an
edge at which ``stall`` is high.

The next state of the stall flop is judged after this cycle's FIFO write.
The compactor has two vector registers, the intake and the drain, and each
holds an item mask: the eight candidates and, as the highest item, the
trailer of an event. The compactor writes one item a cycle from the drain,
lowest octant first, and moves the intake into the drain when the drain
empties. The vector in the X3 register lands in the intake on the next
edge at which ``stall`` is low.

So the intake must be free on the next edge. Stall is set for the next cycle
when the intake will still hold items after this edge and the drain can't
empty with one write:

- the drain will hold two items or more, or
- the drain will hold one item and the FIFO is full after this cycle's write.

This is the plan's rule (held words more than can be written next cycle, or
more than the FIFO's free entries) applied to the register that must take
the arriving vector. Counting the arriving vector as well would stall on two
single-candidate rows in a row, which the requirements don't ask for: only
more than one candidate in a cycle, or backpressure, raises the stall. The
free-entry count ignores this cycle's read, so ``jet_ready`` stays off the
stall path, at the cost of at most one stall cycle when the FIFO is full.

The trailer counts as an item in both conditions (review case R13). With
``jet_ready`` low over several events that have no candidates, the vectors
carry only trailers, and without this the trailers of those events could
overrun the FIFO. Assertions in the compactor check that the intake is never
overwritten while it holds items and that the FIFO is never written when full.

Skid depths
~~~~~~~~~~~

An SRAM read can't be recalled, and read data is valid only in the cycle
after the read. Every SRAM's read data is therefore captured in the cycle it
appears into a register that the stall does not hold.

- **List skid (sequencer).** The sequencer issues a list read only in a cycle
  in which ``stall`` is low. A read issued in the last cycle before the stall
  flop sets returns its data in the first stalled cycle, when L2 can't take
  it. L0 to L4 are held on the same edge, so that read is the only word in
  flight, and the skid buffer needs one entry. When the stall falls, L2 takes
  the skid entry first.
- **Ring-sum rows (output).** A pass-2 vector that is held in the compactor
  keeps the ring-sum row read for it beside it, one row for each vector
  register.
- **Output skid (east pins).** ``jet_valid`` and ``jet_data`` come from flops.
  A FIFO read returns its word one cycle later. A read decided in cycle ``c``
  with ``jet_ready`` of that cycle lands in the skid at the end of ``c + 1``.
  Sustaining one word a cycle then needs the word on the pins and the word in
  flight, so two entries.

Stall timing
~~~~~~~~~~~~

The stall must reach every tile's clock-gate enables in the cycle after the
flop sets. The pin corner of each tile lies within one channel junction of
the stall flop. The estimate below was made for about 160 gates a tile
clocking about 2,250 flops, the farthest some 160 um from the pin corner.

.. list-table::
   :header-rows: 1

   * - item at SS
     - ps
   * - clock period
     - 888.9
   * - setup uncertainty
     - -27
   * - early clock at the gates' clock pins
     - -80
   * - ICGx1 enable setup (Liberty, 20 to 80 ps slews)
     - -65
   * - left for the path
     - 717
   * - estimated path (clock to output, buffered wire, fanout to 160 gates)
     - 570
   * - 5% OCV on the path
     - 29
   * - margin
     - about 118

The tile as built takes the stall into eight gate enables: two at L3 and one
for each of the pass-1 and pass-2 halves of L4 and X1, and X2. The tower
bank and the seed-sum bank are gated by their write enables alone, because
the bank load runs free of the stall and a repeated seed-sum write stores the
same value. The stall gates can therefore sit near the pin corner, which
shortens the path, but each clocks a whole stage, so its subtree is deeper
and its clock runs further ahead of its flops. Both figures are to be
measured on the routed tile.

The gates on the stall path sit ahead of their flops in the clock tree, so
their clock pins see the edge about 80 ps before the flops do. That early
clock is counted above. It lies outside the window in which sign-off keeps
registers on port paths (5% of the period, 44 ps). The tile's sign-off
configuration lists no registers clocked apart, and its clock check passes
without them. The path figure is an estimate until flat timing of the routed
top measures it for each of the eight instances at SS and FF.

Floorplan
---------

Eight square tiles fit a 1.25:1 rectangle best as a 3 x 3 grid with the
centre slot left to the top.

::

                 north: axi_*, clk_cfg, cfg_rst_n
    +------+--------+----+--------+----+--------+-----------+
    | west | tile 0 |    | tile 1 |    | tile 2 | registers |
    | strip|  (NW)  |    |  (N)   |    |  (NE)  |           |
    |      +--------+    +--------+    +--------+ jet FIFO  |
    | feed-| tile 7 |    | centre |    | tile 3 | and output| east: jet_*
    | ers  |  (W)   |    |        |    |  (E)   |           |
    |      +--------+    +--------+    +--------+           |
    |      | tile 6 |    | tile 5 |    | tile 4 |           |
    |      |  (SW)  |    |  (S)   |    |  (SE)  |           |
    |      +--------+----+--------+----+--------+ keep-out  |
    |      |   south band: clock, reset and scan | 40 x 40   |
    +------+-------------------------------------+-----------+
    west: tower_*       south: clk_core, core_rst_n, scan_*

Tile size
~~~~~~~~~

The tile holds 26,000 cells and a ``fakeregfile_64x64`` (8.36 x 28.0 um,
234 um2). With an average ASAP7 cell of about 0.12 um2 for this mix of
flops, adders and select logic, the cells take about 3,100 um2 and the tile
about 3,330 um2. At 52% utilization the tile core is 6,400 um2, a square of
about 80 um, and a core margin of four rows (1.08 um) each side makes the
outline about 82 um. The built tile has fewer cells than planned (see Size).

The outline was derived from the synthesized area at RTL freeze and is now
fixed in the tile's layout settings. The 96-entry tile's cells and buffer
took 2,918 um2, which at 52% needs a core of 5,612 um2, a square of 74.9 um.
Four rows of margin each side and a snap to 0.54 um (two rows and ten
sites) give 77.22 x 77.22 um, 5,963 um2. The tile starts at 51.8% on that
core. The floorplan check holds the built tile to this outline, so a later
RTL change moves neither the tile's abstract nor the cluster.

Signal pins sit on the south and east edges of the tile's own frame, which
meet at the pin corner. The tile has about 280 inputs and 26 outputs, about
one pin every 0.5 um on 160 um of edge (M4 and M5). The buffer is placed
16 um from both core edges at the pin corner, where the fill buses arrive,
so that the rows beside it keep their taps.

Top outline
~~~~~~~~~~~

Top utilization is counted as at any level with blocks: the top's cells, its
SRAMs and the eight tiles, over the core less the keep-out.

.. list-table::
   :header-rows: 1

   * - content
     - um2
   * - eight tiles, 80 x 80 um
     - 51,200
   * - 5 x ``fakeram7_128x64`` (16.72 x 21.6 um) and ``fakeregfile_128x64``
       (8.36 x 33.6 um)
     - 2,090
   * - 14,000 top cells
     - 1,800
   * - total
     - 55,090

At 53% this needs 104,000 um2 of core, plus the 1,600 um2 keep-out, so
105,600 um2. At 1.25:1 that is about 363 x 291 um.

At RTL freeze the outline was computed from the measured areas in the same
way: the routed tile's outline (77.22 um square, 47,700 um2 for eight), the
SRAMs (2,090 um2) and the top's synthesized cells, at 53% over the core less
the keep-out, at 1.25:1 and snapped to 2.16 um. This gave 358.56 x
287.28 um (103,007 um2) with core margins of 1.08 um, strips of 52.5 um
each and a south band of 31.5 um. The outline is now fixed in the top's
layout settings and held by the floorplan check, so that an RTL change
does not move the die or the cluster.

Channels, strips and band
~~~~~~~~~~~~~~~~~~~~~~~~~

- The channels between tiles are 10 um, the most the requirements allow, so
  the cluster is 3T + 20 um, about 260 um square.
- A 10 um channel holds about 640 horizontal tracks (M2, M4 and M6). The
  busiest segment, west of the centre, carries both fill buses (160 bits), the
  broadcast to the western tiles and their results, about 270 tracks.
- The width left over is 363 - 260 = 103 um. The keep-out is 40 um tall and
  the south band only about 30 um, so the keep-out can't sit under the
  cluster and must lie whole in the east strip. With a 2 um gap to tile 4,
  the width of the macro halo that the flow keeps around blocks, the east
  strip is at least 42 um wide. The west strip takes the rest, about 61 um at
  most, for the feeders and their side-B FIFO.
- The height left over, 291 - 260 = 31 um, is the south band for the clock
  root's entry, the reset flops and the scan pins.
- Each unit's registers are held to its area (west strip, centre, east
  strip), and each setting stands with the logic that reads it. The halo
  map stands with the feeders in the west strip. The threshold, the row
  count, the list window's select and its staged data stand with the
  sequencer in the centre. The AXI channels, the read-back and the counters
  stay in the east strip. From release 1.3 the halo map is written under
  each bit's own byte strobe, without a merge with its old value, which had
  carried all 192 bits east and back (review row R28).

Orientation and centre
~~~~~~~~~~~~~~~~~~~~~~

The centre slot holds the sequencer, the three list SRAMs, the skid buffer,
the broadcast launch, the stall flop, the compactor, the two ring-sum SRAMs
and the clock root. Each tile is mirrored (R0, MX, MY, R180) so that its pin
corner faces the centre. The stall and the broadcast then reach every pin
corner within one channel junction.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's budgets come from the top's floorplan. Every tile port but
``stall`` meets a register at the tile's pins, so the top may take most of
the cycle. We count about 1 ps/um for buffered wire on M4 to M7 at SS and
60 ps of clock to output.

.. list-table::
   :header-rows: 1

   * - ports
     - path in the top
     - need
     - budget given to the top
   * - ``list_*``, ``load_*``, ``threshold``
     - launch register in the centre to the pin corner, one channel junction
       and a fanout of eight (about 100 um)
     - 160 ps
     - 533 ps input delay
   * - ``fill_a_*``, ``fill_b_*``
     - fill repeater in the centre to the pin corner, one channel junction
     - 160 ps
     - 620 ps input delay, set before the repeater was added
   * - ``stall``
     - stall flop to nine pin corners and the centre's own stages
     - up to 300 ps
     - 300 ps input delay, plus the 80 ps early clock until the tree is built
   * - ``result_*``
     - pin corner to the X3 register in the centre
     - 160 ps
     - 533 ps output delay
   * - ``core_rst_n``, ``scan_*``
     - reset flop beside the tile, scan stitching
     - small
     - 533 ps

This leaves the tile at least 240 ps from a pin to its input register, and
the rest of the cycle for the stall from its pin to the farthest gate enable.

Each input also has a hold budget. The top launches every tile input from a
register, so its earliest change comes a clock-to-output and a wire after
that register's edge. On the routed top of release 1.1 at FF the earliest
change came 57 ps after the mean register clock arrival at a functional pin
and 26 ps at ``scan_in`` (run record recovery-analysis). The tile's
constraints count on 30 ps and 15 ps, about half of that, in both modes.
The rest of each hold check belongs to the top, which sees it in the tile's
timing view and pads a net once for all eight tiles. Until release 1.1 the
budget was 0 ps, and every copy of the tile padded its 277 input paths with
648 hold cells.

Keep-out
~~~~~~~~

A 40 x 40 um square at the south-east corner of the die is left for the
chip's process monitor and thermal sensor. It holds no cells (a placement
blockage) and no wires below M6 (routing blockages on M1 to M5). The tile
next to it, tile 4 (SE), has its pin corner to the north-west, away from it.

Layers and supply
~~~~~~~~~~~~~~~~~

- Tiles route on M1 to M6 and bring their supply pins up on M6.
- The top routes signals on M1 to M7. M8 and M9 carry only the supply mesh.
- M6 and M8 both run east to west, so an M8 strap alone would cross no tile
  supply pin. The top therefore lays vertical M7 straps over every tile and
  over its own areas, about 20 of every 156 M7 tracks, and joins M6 to M7 and
  M7 to M8. M7 runs north to south, so top signals cross tiles only in that
  direction, and east-west wires (fill buses, jet words) use the horizontal
  channels.
- The top's SRAMs have their supply pins on M4, and M5 straps over them join
  them to the grid.

IR drop
~~~~~~~

The static drop is at most 3% of the supply on each rail. A tile's drop
adds to the top's drop at the tile's supply pins, so the limit is shared out:
1.0% in the tile and 2.0% in the top (7 mV and 14 mV at 0.7 V). The top's
mesh carries all eight tiles' current over the longest distances, so it takes
the larger share. Each SRAM is assumed to draw 2 mW, an estimate in place of
a power view.

The top's analysis must count each tile instance at its own measured power:
the tile's power on the sustained workload, its buffer included (review case
R16). The sign-off command applies a hardened block's power from that
block's own run by default, and the top's configuration sets no figure for
``fjf_tile``, so that default holds. The top's power check reports that
each tile copy counts with the tile's own run, 4.70 mW since release 1.2
gated the SRAM clocks (10.36 mW before).

The top's M8 and M9 mesh has 1.6 um straps at a 10 um pitch. At a 30 um
pitch the top read 2.5% of drop on VDD and 2.9% on VSS, worst in the centre
slot, whose SRAMs and logic draw about twice the current per area of a
tile. No signal of the top routes above M7, so the denser mesh costs no
tracks.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - domain
   * - ``clk_core``
     - 888.9 ps
     - 27 ps, 8 ps
     - feeders, sequencer, tiles, output, counters
   * - ``clk_cfg``
     - 1777.8 ps
     - 53 ps, 8 ps
     - AXI4-Lite registers

``clk_cfg`` is divided by two from ``clk_core`` outside the block, with
rising edges aligned at the pins. Crossings between the two are timed as
synchronous paths, so there are no synchronizers. Setup is checked at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% OCV.

- The clock root sits in the centre and enters from the south band.
- ``clk_core`` skew is at most 100 ps across both levels, tile flops
  included.
- Clock gating is used throughout. The stall gates in the tiles take their
  clock ahead of their flops, which the stall budget counts.
- Each SRAM port's clock passes a clock gate in the SRAM wrapper, enabled by
  that port's read or write (read or write together on a single-port
  macro). A macro's clock pin draws about 3 mW at 1.125 GHz whether it is
  enabled or not, and the enables are active in 4% to 45% of the cycles of
  the reference workload. Read data is undefined after a cycle without a
  read, so a gated port that holds it changes nothing that the design uses.
  At the top each gate stands beside its macro's clock pin, where the pin's
  own clock buffer stood until release 1.1.
- Values that ``clk_cfg`` flops hand to ``clk_core`` (run, threshold, row
  count, halo map, the window request) change only on ``clk_cfg`` edges, and
  the core reads them as ordinary synchronous paths. Core values read by
  ``clk_cfg`` (status, counter snapshots, window done) are timed over one
  core period.

In ``shift`` mode both clocks run at 10 ns and ``scan_en`` is 1.

Clock slew
~~~~~~~~~~

Every pin of both clock trees must see at most **60 ps** of slew: buffer and
inverter inputs and outputs, clock-gate ``CLK`` and ``GCLK`` pins, register
and macro clock pins, and the tiles' ``clk_core`` pins at the top. The limit
is the same at every corner and in both modes. Each level's SDC sets it on
all its clocks with ``set_max_transition -clock_path 60``. The tree builder
aims at 50 ps (``clock_max_slew``), which leaves 10 ps for routing and
repair.

We derive the limit from the kit's clock cells at SS: the tree's buffers
(BUFx4, BUFx8, BUFx12f and BUFx16f), every ICG, and the clock pins of the
DFFHQN and SDFH flops, in both flavours. Their Liberty tables give how far
delay, clock-to-Q and hold time move when the clock input slows from the
50 ps target. Buffers and gates are read at the load that gives 50 ps at
their output, registers at 2.88 fF, and hold times over data slews of 10 to
80 ps. The worst cell of each group, from 50 to 80 ps of clock slew:

.. list-table::
   :header-rows: 1

   * - quantity
     - worst cell
     - ps per ps of clock slew
   * - buffer delay
     - ``BUFx4_ASAP7_75t_R``
     - 0.35
   * - gate delay
     - ``ICGx5_ASAP7_75t_R``
     - 0.31
   * - clock-to-Q
     - ``SDFHx4_ASAP7_75t_R``
     - 0.28
   * - hold time
     - ``DFFHQNx3_ASAP7_75t_R``
     - 0.32

A pin over the target slows the branch below it. We take a leaf buffer and
the gate under it that both see the limit, while another branch of the same
level stays at 50 ps. The slow branch arrives later by the sum of the two
delay shifts. A register on it also needs more hold time, which a launching
register at the target does not make up. Three bounds apply.

- Skew. The specification allows 100 ps across both levels. Each level's
  tree is built to 30 ps, and the top places each tile's registers within
  20 ps of its own (``clock_balance_tolerance``). That leaves 20 ps for
  slew, 10 ps a level.
- Hold. The 8 ps hold uncertainty is kept for the clock jitter. Slew may
  take at most the smallest hold margin that the flow keeps in hand, the
  ECO stage's 4 ps (see Repair margins).
- Typical corner. The sign-off command allows 60 ps of clock-pin slew at
  typical. No pin is faster at SS than at typical, and on a long clock net
  the wire's share of the slew, the same at both corners, can dominate. Only
  a limit of 60 ps at SS holds the typical check whatever that share is.

.. list-table:: Shifts at a candidate limit, in ps
   :header-rows: 1

   * - limit
     - skew a level
     - hold
     - clock-to-Q
   * - 55
     - 3.3
     - 1.6
     - 1.4
   * - 60
     - 6.6
     - 3.2
     - 2.8
   * - 65
     - 9.9
     - 4.7
     - 4.2
   * - 70
     - 13.2
     - 6.3
     - 5.6

Skew alone would allow 65 ps and hold about 62 ps, so the typical corner
decides and the limit is 60 ps. The clock-to-Q shift of a launching
register at the limit (2.8 ps) costs setup, which the timing at SS already
sees with the real slews. Both tables are printed by
``python3 scripts/clock_slew_budget.py``, run on the SS ``SEQ`` and
``INVBUF`` libraries of both flavours
(``$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF}_{L,R}VT_SS_*``).

``make clock-check-tile`` and ``make clock-check-top`` read the limit from
each SDC and measure every pin of the routed, extracted layout in each mode
at SS and FF. They fail on an SDC without the limit and name the pins over
it, and they write every pin's slew to ``clock_slew_MODE_CORNER.csv`` beside
the log. The sign-off command's electrical check does not hold every tree
pin to that limit (a trunk buffer's input at 58.5 ps passed it, review row
R32), so these checks are what holds it. They read the router's extraction
for release 1.4 and OpenROAD's, which loads long nets as sign-off does, for
a speed grade. On OpenROAD's extraction release 1.4's worst pin reads 58.5
ps at SS, under its 60 ps.

Both trees are built to the limit. The tree builder reads it from the SDC
as one of its own rules, which at the top gives about 490 buffers in place
of 330 and a tree some 100 ps deeper. With the limit kept from the tree
builder, trunks of 140 to 220 um and a column of the feeders' leaves stayed
at 70 to 135 ps at SS whatever was sized, split or cloned afterwards (run
record recovery-2). At the top the flow also

- puts each clock buffer whose loads all lie in one unit region into that
  region, at the middle of its loads, since the legalizer keeps cells of no
  group out of the regions and had lined the feeders' leaves up along the
  west region's edge,
- feeds each SRAM gate from a BUFx16f of its own and moves that buffer up
  the tree while the SRAM's clock is more than 20 ps
  (``clock_balance_tolerance``) later than the mean of the top's
  registers, and
- sizes up the driver of every clock net whose slew reads over 48 ps on
  the placement estimate at SS (``clock_slew_aim``), and moves a buffer
  behind a gate over that aim halfway to the gate, which can't be sized.

Clock distribution
~~~~~~~~~~~~~~~~~~

At the top ``clk_core`` enters from the south band at x = 189.7 um and
reaches four kinds of sink: the feeders' 2,741 registers behind 84 clock
gates in the west strip, 1,404 registers in the centre, 357 in the east
strip, the seven SRAM clock gates, and the eight tiles' ``clk_core`` pins. A
query of the placed top puts each tile's pin in a vertical channel, 47 um
above or below a crossing of the channels (x = 135.7 and 222.9 um, y = 114.8
and 201.9 um). Behind each pin lie 7.9 fF and 134 to 170 ps of the tile's
own tree at SS (its timing view at 20 ps of slew, 152 ps in the middle), so
the pins must see the edge about 150 ps before the top's registers do.

Up to release 1.3 the tree builder took the tiles' pins as sinks with that
insertion and ran an early branch across the die to each of them: 466
buffers (87.1 um2) in 14 levels, with the pins spread over 48 ps and six
tiles behind delay buffers. A trunk for every sink, with the tree builder
only below 19 taps, was tried first (run record recovery-3). Its taps could
not match the tree builder's balance of the gated branches in the west, and
it gave 134 um2 of clock cells, 50 ps more insertion and 1,272 hold cells at
the tree against 896. The top's own registers therefore stay with the tree
builder, and the tiles take ``clk_core`` from a trunk of their own.
``clk_cfg`` keeps its tree too (42 buffers, 7.1 um2), since its 375
registers must see the edge together with ``clk_core``'s at about 410 ps,
and a short trunk would have to make up that delay with delay buffers.

The tile trunk is an H laid on the channels. Its places come from the
floorplan: the root in the south band, 3 um below the cluster and above the
port, a feed buffer at the lower channel below the centre, two hub buffers
in the middle of the centre slot (one for the west and one for the east
crossings), a buffer at each of the four crossings, and a BUFx8 beside each
tile's pin. Each crossing feeds the two tiles whose pins lie 52 um from it
in its channel (``tile_crossings``: tiles 0 and 7 the north-west crossing, 1
and 2 the north-east, 3 and 4 the south-east, 5 and 6 the south-west), so
each tile sees five buffers and about 280 um of wire behind the port, and
every path has the same length. The clock tree stage stops if the pins'
distances to their crossings differ by more than 1 um
(``tile_crossing_spread``). The run from the root to the feed crosses tile 5
and must take M7, the only layer over a tile. The others take M6 across and
M7 up and down, at default width (32 nm) and spacing. The trunk buffers are
BUFx16f, the largest in the clock list, and the BUFx8 at each pin isolates
its 7.9 fF from the crossing. A delay buffer goes in ahead of the root while
the tiles' registers (pin arrival plus the middle of the tile view's clock
tree path) come more than 20 ps before the mean of the top's registers, and
each tile can still take its own.

``python3 scripts/tile_clock_trunk.py`` finds these places in the placed
top's DEF and estimates each net as its Steiner tree (a shared run, then a
branch to each load) with the platform's layer values and the Liberty
tables:

.. list-table:: Expected, from the port's edge (20 ps of slew)
   :header-rows: 1

   * - corner
     - tiles' pins
     - skew between tiles
     - worst slew (crossing inputs)
     - slew at the pins
   * - SS
     - 180 to 183 ps
     - 3 ps
     - 41 ps
     - 19 to 23 ps
   * - FF
     - 124 ps
     - 1 ps
     - 36 ps
     - 14 to 15 ps

The build of run record recovery-3's try 7, whose layout release 1.4
reproduces, took one delay buffer at the root. On the flow's extraction it
read the pins at 227 to 236 ps at SS and 143 to 149 ps at FF, and the
crossings' inputs at 45 to 52 ps at SS and up to 47 ps at FF, with 22 ps at
the pins. The arrivals take the root's delay buffer and the port's own edge
on top of the estimate. The slews at the crossings read 11 ps over it, since
the extraction gives the trunk's wires more resistance than the platform's
layer values, and the routes add vias (review row R29); the 60 ps limit
keeps 8 ps in hand there. ``make clock-check-top`` measures every trunk pin.
One hub for all four crossings, or crossings that drove the pins themselves,
had left 60 to 66 ps at the far ends.

Resets
------

Both resets are active low and synchronous to their own clock. No port
accepts a transfer while the logic behind it is in reset.

``core_rst_n`` clears the feeders, the sequencer, the tiles, the output unit
and the FIFO pointers. It keeps the registers, the counters and the contents
of the list SRAMs and the tower buffers. The pin is registered once in the
south band. A second stage drives the top's units and, through one flop
placed beside each tile, the tiles, which register it once more at their
pins. The tiles therefore leave reset one edge after the top's units, and no
list word or fill write can reach them that early. The stream ports' ready
and valid flops take the first stage, so they are low one edge before the
feeder queues and the output skid are reset and rise only after the last edge
that resets them. Each stage keeps the length of the pulse. The control flops
of every gated stage sit behind gates whose enables are forced open in reset,
so they clear whatever the stall does.

``core_rst_n`` must be low for at least **2 cycles of** ``clk_core``. One
cycle clears every flop, and the second keeps the core's in-reset status
high at one ``clk_cfg`` edge, which comes on every second core edge, so that
the registers see the reset and drop a pending list window request.

``cfg_rst_n`` returns the registers to their reset values and clears the
counters. It does not touch an event in progress. The pin holds every AXI
ready and valid low from the first cycle and clears the channels, and one
register stage clears the settings on the next ``clk_cfg`` edge. The counters
see that registered reset on two ``clk_core`` edges. ``cfg_rst_n`` must be
low for at least **1 cycle of** ``clk_cfg``.

The effect of each reset on each port is given in the interface note. The
testbench applies each reset alone in mid-traffic and both together, at these
minimum lengths, and makes an access in the first cycle after each. It also
applies them in each cycle of every transfer between the two clocks.

Scan
----

Scan is full. Each tile has two chains and the top four, 20 chains at the
block pins (``scan_in[19:0]``, ``scan_out[19:0]``). Chains 0 to 3 are the
top's, and chain ``4 + 2k + j`` is chain ``j`` of tile ``k``. Top chain 3
holds the ``clk_cfg`` flops, so no chain mixes clocks.

- ``scan_en`` is the clock gates' test enable, so every gated flop shifts.
- In the ``func`` mode sign-off holds ``scan_en`` at 0 by case analysis,
  because the part keeps it low through every functional capture. The layout
  flow leaves it live, so that repair also sees the shift paths, and gives
  its paths two cycles for setup. This is safe because ``scan_en`` changes
  only between scan loads, with the clock stopped for many cycles before the
  next capture edge. The ``func`` constraints of both levels carry this
  reason.
- Shift runs at 100 MHz with both clocks at 10 ns, and scan ports have 4 ns
  budgets in ``shift`` mode.
- The RTL drives ``scan_out`` low. The flow swaps flops for the kit's scan
  flops after the floorplan and stitches each chain by location after a first
  global placement.
- Once the clock tree is built, each chain keeps its flops but takes them
  leaf by leaf, in the order in which it first reached each clock leaf.
  Shift paths inside one leaf see no skew. On release 1.1 every scan hold
  buffer of the tile, and all but 5 chains of the top's, sat between flops
  of different leaves.
- ASAP7's scan flop has only an inverted output, so a chain inverts at each
  flop. The chain order and the polarity at each flop come with the views.

A shift simulation passes a pattern through every chain of the final
netlists.

Repair margins
--------------

Each stage's repair keeps some setup and hold slack in hand for what later
stages read worse. Each margin is the 5th percentile of the gap between
that stage's slack and the final layout's, over the endpoints that the stage
saw within 60 ps, measured on release 1.1 (run record recovery-analysis),
and none where the final layout reads better. The routed stage of both
levels keeps what the flow's own extraction read above sign-off at the top
on release 1.1, 1.4 ps of setup and 3.5 ps of hold (the tile's gaps were
smaller). All these checks already carry the SDC's uncertainty and 5% OCV.

.. list-table:: Margins in ps
   :header-rows: 1

   * - level
     - stage
     - setup gap (5th percentile)
     - setup margin
     - hold gap (5th percentile)
     - hold margin
   * - tile
     - clock tree
     - +6.3
     - 0
     - -5.0
     - 5
   * - tile
     - global route
     - +12.9
     - 0
     - -3.6
     - 4
   * - top
     - clock tree
     - -5.5
     - 6
     - -3.3
     - 4
   * - top
     - global route
     - +6.9
     - 0
     - -5.8
     - no hold repair
   * - tile
     - routed (ECO stage)
     - -1.4
     - 2
     - -3.5
     - 4
   * - top
     - routed (ECO stage)
     - -1.4
     - 2
     - -3.5
     - 6

Until release 1.1 every stage kept 10 ps of setup and 15 ps of hold. The
ECO stage also treats hold under its margin as a miss, so the few paths
that routing leaves short are mended on the extracted layout. It repeats
its repair, up to three rounds, while the new routes leave a miss.

From release 1.3 the top repairs no hold at global route. On release 1.2,
1,084 of its 1,721 hold cells sat on paths that the extracted layout reads
over 15 ps without them, and global route had added 1,143 of the 1,721
(run record recovery-2). The routed stage mends hold on the extraction
instead, with 6 ps in hand: the routed gap of 3.5 ps and the few ps by
which its estimate of the new wires reads hold better than the routes.

From release 1.4 the top's hold repair, at the clock tree and on the
extraction, may also use the kit's delay cells HB1xp67 to HB4xp67 (RVT),
which the kit settings otherwise exclude. At FF and a light load, HB4xp67
gives 34 ps for 0.102 um2 where BUFx2 gives 13 ps for 0.073 um2, and the
hold chains at the top's inputs need 7 to 19 ps each. Setup is repaired
first, and the cells are excluded again after each hold repair. The repair
also resizes existing buffers into delay cells where that mends hold: in
release 1.4, 158 buffers (121 of them the input ports' buffers) besides the
531 cells that it inserted, which alone carry its name and count against
the hold cell goal. The tile's repair is unchanged.

Timing-driven global placement keeps no buffers or sizes of its own at
either level. On release 1.1 it made 10,697 of the top's 11,755 placement
buffers in its middle rounds, where the wires were a third longer than in
the final placement, and 3,575 of them sat on nets that break no limit once
the cells are placed. The repair after legalization buffers what still
needs it. Global placement also takes the kit settings' excluded cells,
which it had ignored.

Size
----

We synthesized the tile first at the planned 80 entries. It gave 14,618
cells, far below the planned 26,000. The cells that grow with ``ENTRIES`` are
the tower bank, the seed-sum bank and the select of each gather slot, so we
set ``ENTRIES`` to 96, the top of the accepted range and the nearest to the
plan. Placement of the 96-entry tile (``make place-tile``) left +54 ps of
setup slack at SS, so the wider select still fits its cycle.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - at 80 entries
     - at 96 entries
     - run
   * - ``fjf_tile``
     - 26,000
     - 14,618
     - 18,006
     - ``make synth-tile`` (96 entries at commit ``134099f``)
   * - ``pyramid_fjf``, with the 8 tile and 6 SRAM instances
     -
     - 11,307
     - 14,877
     - ``make synth-top``
   * - ``pyramid_fjf``, own cells
     - 14,000
     - 11,293
     - 14,863
     -

The first routed tile and its first whole sign-off in the run records are
of the 80-entry build. Both levels were routed again at 96 entries (run
record route-96).

The table below counts standard cells without fill, tap and decap cells,
from ``make cell-count`` on the layouts of run record closure-1. The
placed count is after the placement stage's design-rule repair, the
routed count after the clock tree, hold and timing repair and the ECO
stage. A few synthesized cells are removed by repair, so the columns do
not add up exactly.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - placed
     - routed
     - added by the clock tree
     - added by hold repair
     - added by other repair and scan
   * - ``fjf_tile``
     - 18,005
     - 18,955
     - 20,539
     - 109
     - 1,406
     - 1,166
   * - ``pyramid_fjf``, own cells
     - 15,936
     - 27,691
     - 29,459
     - 466
     - 3,775
     - 9,320
   * - whole block, eight tiles and the top
     - 159,976
     - 179,331
     - 193,771
     - 1,338
     - 15,023
     - 18,648

The top's placement stage adds 11,755 buffers for slew and capacitance on
the nets that cross the die (the fill buses, the list broadcast and the
AXI paths), and timing repair after the clock tree takes some 2,400 of
them out again.

The plan's 222,000 placed cells came from a tile of 26,000 and a top of
14,000. With ``ENTRIES`` at 96, the top of the accepted range, and every
unit at full function, the tile synthesizes to about 18,000 cells, and no
logic is added to reach a size. The planned size is therefore corrected to
about 18,000 cells a tile and 16,000 in the top at synthesis, 160,000 for
the block, and about 194,000 once routed.

RTL freeze
----------

The RTL is frozen at commit ``09f0538``. Its last change packed the feeder
queue's pointer copies after the top's first whole sign-off, whose rtl
check paired the elements of the unpacked array with the wrong flops. Both
levels were routed and run through the whole sign-off on it. A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit message.

One change followed the freeze, at commit ``cfe2c89``. The tower streams'
ready and the jet stream's valid now clear from the first reset stage, one
edge ahead of the feeder queues and the output skid, because a tower port
took a word at the queue's first reset edge and lost it (review row R17).
It touches two flops' resets in the top and nothing in the tile. The
outlines were fixed at their freeze sizes before it (see Tile size and Top
outline), so the die, the tile's abstract and the cluster did not move.

Verification
------------

A bit-exact Python model (``model/fjf_model.py``) gives the jet and trailer
words of each case, and the self-checking testbench compares every word that
leaves ``jet_data`` with it, in order. The bench also checks every counter
and AXI response. Its runs are:

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - reference workload, 8 events back to back, prints
       ``FIGURE event_cycles``
   * - ``nostall``
     - 80 rows of the lower-seed lists, at most one candidate a row, no
       backpressure, both streams in step, scattered halo map, prints
       ``FIGURE nostall_event_cycles``
   * - ``dense``
     - dense candidates with random backpressure, FIFO near full
   * - ``reset_core``, ``reset_cfg``, ``reset_both``
     - each reset alone in mid-traffic and both together, at minimum length,
       with an access in the first cycle after
   * - ``malformed``
     - short and long events, lost start flag, mismatched tags, skew of one
       event, a start inside an event, late events, four start flags lost on
       one side
   * - ``registers``
     - threshold, row count and halo map changes, window accesses while
       running
   * - ``empty_backpressure``
     - events without candidates while ``jet_ready`` stays low for several
       event times
   * - ``skew``
     - sweep lists and an event in which every seed ties, side A held for
       500 cycles in one event and side B for 1,300 cycles in the next
   * - ``rowcount``
     - row counts of 1, 23 and 96
   * - ``reset_sweep``
     - each reset alone and both together in every cycle of a setting, list
       window, counter or STATUS transfer between the clocks

Both figures are the longest interval between consecutive trailer words at
``jet_data`` while events are offered back to back. The ``nostall`` run keeps
80 rows in the 96-entry build, because the requirements state its bound at
80 entries.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - at 96 entries
   * - ``event_cycles``
     - 506
     - 399
   * - ``nostall_event_cycles``
     - 360
     - 324

Both come from ``signoff run --only bench`` at commit ``134099f``, in which
every bench run passes.

Own checks
~~~~~~~~~~

The sign-off command checks the bench on RTL and netlists, coverage and
mutants, equivalence, timing, the layout, power, IR drop, DRC and LVS. Our
own scripts cover what it does not measure. Each one fails when its input is
missing, and each has a target that plants a fault and must see it rejected.

.. list-table::
   :header-rows: 1

   * - check
     - make targets
     - planted fault
   * - clock skew and the slew at every clock-tree pin, each mode and corner
     - ``clock-check-tile``, ``clock-check-top``
     - ``clock-check-fails``: a flop clocked from the port, a clock leaf
       buffer swapped for a BUFx2, an SDC without a clock slew limit
   * - scan flush through every chain of the routed netlist
     - ``scan-flush-tile``, ``scan-flush-top``
     - ``scan-flush-fails``: a scan input tied low
   * - SLVT share at most 32% of cells, the top alone and with its tiles
     - ``slvt-share-tile``, ``slvt-share-top``
     - ``slvt-share-fails``: every third cell made SLVT
   * - keep-out free of cells and of wires below M6
     - ``keepout-top``
     - ``keepout-fails``: a cell, a signal wire and a supply wire in it
   * - four-state simulation, no control output unknown after both resets
       at minimum length (RTL, synthesized and routed netlists)
     - ``xcheck-rtl``, ``xcheck-synth``, ``xcheck-final``
     - ``xcheck-fails``: ``jet_valid`` left out of the reset
   * - flat timing of the top with every tile copy and its parasitics: stall
       and broadcast paths at SS and FF, ``clk_core`` skew over the hierarchy
     - ``flat-timing-top``
     - ``flat-timing-fails``: tile 3 clocked from the port
   * - floorplan: utilization, keep-outs, pin sides, macro orientation,
       chains and routing layers (in CI)
     - ``check-floorplan``, ``check-floorplan-top``
     - ``check-floorplan-fails``: a pin moved to the wrong edge
   * - hand-off views of the top read back as the chip would: abstract and
       Liberty, placement with cells and wires in the keep-out, timing of
       the Liberty against the port budgets at SS and FF
     - ``read-views-abstract``, ``read-views-place``, ``read-views-timing``
     - ``read-views-fails``: an obstruction in the keep-out, no VSS pin, the
       keep-out closed, a setup 400 ps longer
   * - release 1.2's cell goals: at most 5,000 hold-repair cells over the
       block (eight tiles and the top) and 6,000 buffers of the top's
       placement repair
     - ``cell-count``
     - ``cell-count-fails``: goals one cell below the built layout's counts

``make signoff`` rebuilds both levels from an empty build folder, the tile
first and the top on the routed tile's views, runs the sign-off command on
each level and then every check above. It runs on after a failed step and
fails at the end if any step failed. The design is signed off only when
every level gives SIGNOFF PASS and every check passes. Items still open
stand in ``tb/pending`` with their figures.

Two checks run outside ``make signoff`` and CI. ``make regs-proof`` proves
the register block equal to release 1.2's (review row R28), and ``make
regs-proof-fails`` sees it reject a copy with the merged halo map write.
``make pins-against-release PIN_RELEASE=DIR`` compares each level's hand-off
LEF (outline, every pin's direction, use, layer and shapes) with those of an
earlier release's hand-off folder, and ``make pins-against-release-fails``
sees it reject a top LEF with one pin moved by a track.

Spare cells
-----------

From release 1.6 both levels carry groups of spare cells, so that a fix to
the function found after the base layers are made can be wired up by a
metal-only ECO. The spares are a layout stage (``flow/spares.tcl``, run at
the start of global placement). The RTL, the netlists from synthesis, the
outline, the pins and every target of release 1.4 stay as they were.

Group
~~~~~

The block's own changes show what a late fix takes. Release 1.1's change
(run record eco-1) was 68 registers and 456 gates, which no set of spares
serves: a change of that size needs the base layers again. Its review fixes
(run record eco-2) were each a register bit and a few gates: a flag set by
one event and cleared by another (``drift_cleared``), a register that
retimes a signal (``counts_live``), a qualifying gate on a pulse, and read
data that holds or loads (a select in a data path). Add to these a counter
bit and a comparison, and each fix is one or two register bits with up to
about six gates. One group holds what two such fixes take:

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - serves
   * - 2
     - ``SDFHx1_ASAP7_75t_L``
     - a flag, a counter or a retiming bit
   * - 2 + 2
     - ``NAND2x1``, ``NOR2x1``
     - set and clear terms, a qualifier, the reduction of a comparison
   * - 1 + 1
     - ``AND2x2``, ``OR2x2``
     - synchronous reset or enable at a flop's input, a carry
   * - 1 + 1
     - ``XOR2x1``, ``XNOR2x1``
     - a counter bit, a sign, a bit of a comparison
   * - 2
     - ``AO22x1``
     - a select in a data path (with an inverter), hold or load
   * - 2
     - ``INVx2``
     - polarity, the select's inverse
   * - 1
     - ``BUFx4``
     - a repeater on a long ECO wire, or more drive
   * - 1 + 1
     - ``TIELOx1``, ``TIEHIx1``
     - the group's constants

That is 17 cells and 2.17 um2 a group. Every cell is LVT, the faster of the
two flavours that the design uses, since a fix usually lands on a path that
has to be fast and a later change of flavour is not metal-only. The flops
are the design's own scan flop. The design's resets are synchronous, so a
flop with reset is a spare flop and a spare AND2 at its input, and no flop
with an asynchronous reset is kept.

Reach and pitch
~~~~~~~~~~~~~~~

A spare must drive the wire from its group to the register that it feeds
within a quarter of the ``clk_core`` period at SS (222 ps), leaving the
rest of the cycle to the logic it joins. ``scripts/spare_reach.py`` finds
that reach from each master's SS tables and the platform's estimate of a
signal wire (32.3 ohm and 0.173 fF a micron): the cell's delay at the
wire's whole load plus the wire's Elmore delay to a 1.47 fF input at the far
end, with 40 ps at the spare's input and at most 160 ps at the far end
(half of the kit's 320 ps limit, so that the next cell is not slowed). The
NAND2x1, NOR2x1, XOR2x1, XNOR2x1, AO22x1 and the flop reach 54 to 57 um,
the others 88 to 113 um. The far-end slew binds: on delay alone the reach
is 118 um (the flop). We take 54 um.

The reach covers the wire that a spare drives. The signals that a fix
takes from the design come to the group on wires that the design's own
cells drive, and by the same rule an x1 RVT driver (the commonest
register, ``SDFHx1_ASAP7_75t_R``, or a NAND2x1) reaches 47 to 48 um. Such a
tap also loads the register it is taken from: by the review's figures a
20 um tap adds 33 ps to that register's clock-to-output at SS and a 41 um
tap 57 ps, more than the top's setup slack. A fix therefore takes its
signals from registers within about 20 um of the group where it can, and
otherwise puts the group's BUFx4 at the start of the tap and times the
tapped register's paths in its own sign-off.

Each standard-cell area is cut into the fewest equal cells no wider or
taller than the pitch, and a group stands at the middle of each, so that no
point of the area is more than one pitch (Manhattan) from its site. Its
cells go to the free sites nearest that point, within 8 um, widest first,
and keep 2 um from macros, tiles and the keep-out and 3 um from the level's
own pins.

- Tile. The core (75.1 um square) is the one area. A pitch of 54 um would
  give 2 x 2 groups, 0.27% of the cell area, under the budget below. We
  take the fewest square cells that reach 1%: 4 x 4 at 18.8 um, 16 groups.
  The tower buffer and its halo move the groups beside it by at most a few
  sites. The farthest register from a whole group (the farthest of its
  cells) is 19.7 um, and the check allows 20 um.
- Top. The areas, found by query from the tiles, the placement regions and
  the keep-out, are the west strip with the feeders (50.5 by 285 um, 1 x 6
  groups), the east strip above the keep-out (1 x 5), the band south of the
  cluster (5 x 1) and the centre region (2 x 2), at the 54 um pitch: 20
  groups. The channels hold the clock trunk, its crossings and the tiles'
  pins on both sides, so they get no group, and the tiles' own groups serve
  the tiles. Six reset flops of the top stand in the channels beside the
  tiles' outer corners (``u_reset.tile_reset_n[0]`` to ``[6]`` but ``[3]``),
  68 to 88 um from a whole group, beyond the reach. Every other register of
  the top is within 48 um, and half of them within 23 um. The check allows
  90 um for the reset tree's registers (``u_reset.*``) and 50 um for the
  others.

Names and list
~~~~~~~~~~~~~~

A spare is named ``spare_AREA_COLUMN_ROW_ROLEINDEX``, for example
``spare_core_3_0_flop1`` in the tile or ``spare_centre_1_1_ao0`` at the top,
with the areas ``core``, ``west``, ``east``, ``south`` and ``centre`` and
columns and rows counted from the south-west. The group's tie net is
``spare_AREA_COLUMN_ROW_low``. The placement stage writes every spare with
its group, site, master, place and orientation to ``spares.txt`` in the
level's build folder, and ``make handoff`` writes the list for the ECO team
from the final layout (integration notes, Spare cells).

How a spare is held
~~~~~~~~~~~~~~~~~~~

- Every input but a flop's clock reads the group's TIELO cell, and every
  output is open. The TIEHI cell drives nothing and gives an ECO a constant
  one (an AO22 used as a two-input AND, say).
- The flops' clock pins are on ``clk_core`` from placement, so the tree
  builder balances them with the registers. A metal-only ECO can't add a
  clock buffer without one of the group's own, and a flop taken onto a
  leaf by hand would add its wire and load to that leaf's registers. Their
  load is counted in every clock figure (the clock checks list each pin).
  In a try that hung the tile's spare flops on the nearest leaf without a
  clock gate once the tree was built (the tile has 11 such leaves), their
  clock pins read up to 97 ps at SS, over the 60 ps limit.
- The flops' scan enable and scan input are tied low, and they are on no
  chain. The chains stay the specification's: two a tile copy and four at
  the top, with every functional flop on one (``make scan-flush-tile
  scan-flush-top``). An ECO that takes a spare flop into use links it into
  a chain of its own clock by metal: its scan enable onto that chain's
  scan-enable net, its scan input from a neighbour's output and its output
  into the next scan input. The chain file's order and length change with
  it (the flush bench takes each chain's polarity from its length), and
  both new links are checked for hold at FF against the routed repair's
  4 ps margin.
- Every spare flop is on ``clk_core``. A fix in the register block, on
  ``clk_cfg``, takes a spare flop of an east group onto the nearest
  ``clk_cfg`` leaf by metal (the review found one 5 to 28 um from each such
  group) and checks that leaf's slew and skew in its own sign-off. Flops
  of the east groups on ``clk_cfg`` from placement were tried: the top's
  tree then put one ``clk_core`` buffer input at 65.3 ps at SS, over the
  60 ps limit, and with a ``clk_cfg`` flop in every group of the strips and
  the centre the top's cell area came to 3,939 um2, over its goal (run
  record spares-1).
- Every spare is placed FIXED before global placement, so placement,
  legalization and the tree builder place around it. Every spare but the
  flops is dont_touch from placement, and the tie nets too, so that repair
  neither sizes, buffers nor removes them. The flops are dont_touch from
  the end of the clock tree stage, since the tree builder refuses a
  dont_touch sink. Scan stitching skips them and keeps their unused TIEHI
  cells, and fill only fills empty sites.
- ``make check-spares check-spares-top`` (CI, on the placed layouts) and
  ``spares-tile spares-top`` (``make signoff``, on the final layouts) check
  that every planned spare is there, of its master, at its place and
  orientation and FIXED, within 16 um of its site, that every input reads
  its group's TIELO cell, that each flop's clock reaches ``clk_core``
  through buffers alone (on the port before the tree, through the tree's
  buffers in the final layout), that no output has a load, the area share,
  and the farthest register from a whole group. It does not recompute the
  areas and sites from the floorplan: it holds the layout to the list that
  the placement stage wrote. ``make
  check-spares-fails`` sees it reject a placed tile with one spare removed
  and one input left open.

Budget
~~~~~~

The spares take 1% to 2% of a level's cell area. At the chosen mix and
pitch they take 34.8 um2 in the tile (1.09% of 3,182.2 um2) and 43.5 um2 at
the top (1.12% of 3,883.1 um2), 321.5 um2 and 2,516 cells over the block. The
cell area goals become release 1.4's plus the spares: 3,214.8 um2 in the
tile and 3,893.5 um2 at the top. ``make cell-count`` reports the spares
apart from the function's cells. Every other goal stays release 1.4's:
power at most 67.0 mW, at most 5,000 hold-repair cells over the block, at
most 6,000 buffers of the top's placement repair, no global route edge
short of tracks, the locked limits, die area and pins. The spare flops are
sinks of the tree and take the clock every cycle. The top's tree came out
at 502 cells and 100.8 um2 against release 1.4's 387 and 68.7 um2 (run
record spares-1), and the flat ``clk_core`` skew at SS at 64.0 ps against
51.9 ps, both inside their limits.

Metal-only ECOs
~~~~~~~~~~~~~~~

For this kit and layout the base layers are the fins, gates, active, the
threshold-voltage and select implants, wells, local interconnect and V0,
with the cells' own shapes on M1, V1 and M2: every flop, clock gate, XOR2
and XNOR2 has wiring on V1 and M2 inside it (the scan flop's data, scan
enable and scan input pins reach M2), and the rails run on M1 and M2. A
metal-only ECO may change signal wires and vias from V1 up to the level's
top routing layer (M6 in the tile, M7 at the top), outside the cells' own
shapes: it lands on a pin with a new V1 on the pin's M1, or on the pin's
M2. It changes no cell, master, flavour, place or orientation, no fill,
decap or tap cell, no supply wire and no pin. A fix that needs a cell that
no group holds, or a change of flavour, is not metal-only.

The next job's sign-off configuration holds this with a ``[frozen]`` table
whose start is release 1.6's final DEF of that level, with ``keep =
["base_layers", "placement", "clock_tree", "pins", "pin_order",
"outline"]``, and ``layers = ["M8", "M9"]`` at the top, which carry only
supply. ``base_layers`` is the check that the same cells stand in the same
places, fill included, and ``placement`` that none moved. No signal layer
is listed: the frozen check counts a via on both layers that it joins, so
``M1`` there would count every new V1 onto a spare's pin as a change of
M1, and the routed layouts have no M1 wire of their own to hold. The spare
flops are sinks of the tree already, so ``clock_tree`` holds for a fix
that moves no clock pin. ``logic`` is left out, since the ECO changes the
netlist.

Trailer flag by metal-only ECO
------------------------------

Release 1.7 adds trailer bit 62, set when a jet word of the event has a
saturated seed or ring sum (interface, Saturated jet flag). The tile does
not change. The change is made on release 1.6's routed top by the recipe
of the section above: it takes cells of one spare group by their pins and
wires them on V1 and the signal layers, and every cell, fill cell and other
wire stays where it was.

Logic
~~~~~

The RTL change (``eco/rtl.patch``) is one register in the compactor,
``saturated_seen``, set by a jet word written to the jet FIFO with bit 27 or
bit 13 set, cleared when the trailer is written and by the core reset, and
written as bit 62 of the trailer. In the netlist every signal that it needs
is already at the jet FIFO's write port: the write enable, bit 63 (1 for a
trailer) and bits 27 and 13, which are 0 in a trailer. The flop's data is
therefore taken from those pins, and only the reset comes from elsewhere.
The spare flop has only an inverted output, so it holds the complement of
the next flag and its QN is the flag itself:

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
   * - ``or0`` (OR2)
     - ``saturated``
     - write data bits 27 and 13
   * - ``ao0`` (AO22)
     - ``flag_set``, the flag or a saturated write
     - write enable and ``saturated``, the flag on both other inputs
   * - ``nand0`` (NAND2)
     - ``no_trailer_write``
     - write enable and write data bit 63
   * - ``and0`` (AND2)
     - ``flag_kept``, out of reset and no trailer written
     - ``core_reset_n``, ``no_trailer_write``
   * - ``nand1`` (NAND2)
     - the complement of the next flag, to the flop's D
     - ``flag_kept``, ``flag_set``
   * - ``flop0`` (SDFHx1)
     - the flag on QN
     - D from ``nand1``, clock already on ``clk_core``
   * - ``ao1`` (AO22)
     - the flag in a trailer only
     - the flag and write data bit 63, its other inputs on the group's TIELO
   * - ``buf0`` (BUFx4)
     - drives write data bit 62
     - ``ao1``

The buffer is there for hold. The jet FIFO's write data needs 50 ps of hold
at FF, and the flop and the AO22 alone give it with 0.6 ps to spare, under
the routed repair's 4 ps margin. Through the buffer the path holds by 6.9 ps
(run record release-1.7). The recipe is ``eco/trailer_flag.tcl``: each
signal that the change takes from the design, each spare role with the
signals on its pins, and the design pin that takes a new signal. A signal
is a pin's net, or a register's value where its buffer tree passes nearest
to the group with the right polarity (``core_reset_n`` is taken from the
reset tree, 23 um from the group). ``make eq-final-eco`` proves the ECO
netlist equal to the patched RTL, and sign-off's equiv and rtl do the same.

Group, nets and chain
~~~~~~~~~~~~~~~~~~~~~

The stage (``flow/spare_eco.tcl``) takes the free group with the least
wire to the signals and to the pin that it drives. For the jet FIFO's port
that is ``spare_east_0_2``, east of the FIFO, 136 um in all against 335 um
for the next one. The pins on the FIFO's west edge are reached over the
macro. The taps are 19 to 26 um from the group, a little over the 20 um of
Reach and pitch, and no BUFx4 stands at a tap, because every tap but the
chain link's is taken from a buffer (BUFx2 or BUFx3) and not from a
register. The added load costs the tapped drivers 4.5 to 11.0 ps at SS, and
the worst path through a tapped net keeps 198 ps of setup (the write
enable, into the jet FIFO's clock gate).

The change cuts and joins nine nets of release 1.6 and adds eight:

- the write enable, write data bits 63, 27 and 13 and the reset net each
  gain the pins of the spares that read them;
- write data bit 62 leaves its TIELO cell's net, which keeps the cell and
  no load;
- the group's TIELO net loses the inputs that the change takes;
- the scan input net and the scan-enable net of the chain link (below);
- eight new nets between the spares, the flop's output among them.

The spare flop joins the ``clk_core`` chain that passes nearest to it, by
the recipe of the section above: chain 2, between
``u_output.u_fifo_control.read_addr[4]`` and ``read_addr[5]``, 42.5 um of
link, on the same clock leaf as both. Its scan input takes the net that fed
``read_addr[5]``, its scan enable that of ``read_addr[5]``, and
``read_addr[5]`` shifts from the flag. Chain 2 grows by one flop, and the
stage writes the new chain file, which the scan flush and the hand-off
read. The stage also writes the spares in use with each pin's net, which
``make spares-eco`` holds the layout to while it checks every other spare
as before, and the hand-off's spare list marks them.

Only the nets whose pins changed lose their wires and are routed again, on
M2 to M7 with V1 onto the spares' pins. ``make eco-wires`` compares the
ECO's DEF with release 1.6's and fails if a cell, pin or supply wire
differs or if any other net's wire moved, and gives the wire and vias of
the change by layer. ``make eco-checks-fail`` sees it and the spare check
reject a copy with one other wire moved by a track and one spare pin left
open.

Sign-off
~~~~~~~~

``signoff/pyramid_fjf_eco.toml`` judges the ECO with release 1.6's locked
limits and the patched copy's RTL, testbench and model. Its ``[frozen]``
table is the one of the section above, from release 1.6's final DEF, and
its goals are set before the run from the change itself: no cell added,
removed, resized or moved, and at most 17 nets routed again, the change's
own. The AO22 that keeps the flag takes it on both of its second pair of
inputs rather than on one of them and the group's TIEHI: a TIEHI without a
net is written into the netlist without pins, and sign-off's frozen check
counted it as a cell added once its output was wired. ``make signoff`` builds release 1.6's top, judges it as before, then
builds the ECO on it and judges that, with every own check of the top run
on the ECO as well (``make eco-checks``). The hand-off views of release 1.7
are the ECO's, and its pins are release 1.6's.

The grade ``1g25`` takes the same recipe by the same stage on its own
layout of release 1.6, under its own constraints
(``signoff/pyramid_fjf_1g25_eco.toml``), in ``make signoff-1g25``. It
takes the same group, spares, taps and chain link. Release 1.6's wires are
the same in both bins, but the router places the change's wires by the
paths' slack, which differs at 1.25 GHz, and 6 of its 17 nets take other
routes in the grade (``make GRADE=1g25 eco-masks``). A try without timing
brought that down to one net, the scan enable, which still differed by one
via beside cells of the other flavour, and cost 3.5 to 3.8 ps of setup at
SS at both levels, so the routes stay timing-driven and each bin keeps its
own metal masks for those nets.

Speed grade 1.25 GHz
--------------------

The chip also takes a faster bin of this block. The grade ``1g25`` is the
main design closed at ``clk_core`` 1.25 GHz: the same function, RTL,
outline, pins, floorplan, clock trees and routes, so that it drops into the
same slot. Release 1.5 built it on release 1.4, and from release 1.6 it is
built on release 1.6's layout with its spare cells (Grade on release 1.6,
below). The analysis and figures of this section are release 1.5's on
release 1.4.

Targets
~~~~~~~

The grade's targets stand in its own limits files
(``signoff/fjf_tile_1g25.limits.toml``, ``signoff/pyramid_fjf_1g25.limits.toml``,
not locked); every other target is as for release 1.4.

.. list-table::
   :header-rows: 1

   * - target
     - grade
     - release 1.4
   * - ``clk_core`` period, setup and hold uncertainty
     - 800.0 ps, 27 ps, 8 ps
     - 888.9 ps, 27, 8
   * - ``clk_cfg`` (divided by two, synchronous)
     - 1,600.0 ps, 53 ps, 8 ps
     - 1,777.8 ps, 53, 8
   * - ``tower_*``, ``jet_*`` and other ports, input and output budget
     - 400 ps, 320 ps
     - 444, 356
   * - ``axi_*``, input and output
     - 720 ps, 720 ps
     - 800, 800
   * - scan shift, both clocks
     - 100 MHz
     - 100 MHz
   * - ``clk_core`` skew over the hierarchy, flat
     - 90 ps
     - 100 ps
   * - clock-path slew
     - 57 ps (below)
     - 60 ps
   * - SRAM power for power and IR drop
     - 2.2 mW each
     - 2.0 mW
   * - power on the reference workload
     - 74.4 mW
     - 67.0 mW
   * - cell area, tile and top
     - 3,339 and 4,043 um2
     - 3,180 and 3,850 um2

An event then takes at most 506 cycles, 404.8 ns at 800 ps.

What limits the grade
~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1g25 analysis-grade`` times release 1.4's routed layouts, as
the grade's build folder rebuilds them (``build/1g25/release_1.4``), at SS
against the grade's constraints, the top on release 1.4's tile. It sorts
each failing endpoint's worst path by one cause, in this order: a port at
either end (port budget), a stage that drives over 4 fF with over 80 ps of
slew (drive), a capture clock at least 20 ps before the launch clock with
the path passing at equal arrivals (clock arrival), wires and buffers taking
40% of the path (wire and repeaters), RVT cells taking half the cells' delay
(cell flavour), and otherwise logic depth (``scripts/grade_paths.py``). It
then swaps the cells on the failing paths, in that session only, first to
LVT and then to SLVT, and times the design again.

.. list-table:: Release 1.4 at 800 ps, SS, setup
   :header-rows: 1

   * - level
     - failing endpoints
     - worst, total
     - by cause
     - cells on the paths to LVT
     - all of them to SLVT
   * - tile
     - 34
     - -58.3 ps, -641.5 ps
     - drive 30 (worst -37.3), cell flavour 3 (-58.3), clock arrival 1
       (-5.0)
     - 224 cells: +1.0 ps, none failing
     - 286 cells: +1.1 ps
   * - top
     - 13
     - -24.0 ps, -106.8 ps
     - drive 10 (-24.0), port budget 2 (-7.0), clock arrival 1 (-21.7)
     - 9 cells: -21.4 ps, 5 failing
     - 66 cells: +1.0 ps, none failing

The tile's misses all lie in the pipeline's ring and seed sums behind
``l4_towers``, ``l4_own`` and ``l3_index``: ripple chains of 9 to 19
stages of ``FAx1`` and small gates, 59 to 100% RVT, with under 20% of the
delay in wires and the capture clock 20 to 37 ps early (gated branches).
The worst path is 19 stages with 1% in wires. The top's misses are the
sequencer's window state to its pass, phase and next-row registers (15 to
17 stages, already all LVT, 47 ps of capture clock early), one feeder
path, and the scan outputs of tiles 1 and 2 through five repeaters across
the die (the tile's own 399 ps arc plus 165 ps of LVT buffers against the
320 ps output budget).

No miss needs wires, repeaters, a floorplan or pin change, or another
clock arrival: the flavour of the cells on the failing paths alone closes
both levels, the tile with LVT, the top with SLVT on its all-LVT paths.
The grade is therefore release 1.4's layout with faster cells on the paths
that need them. The clock trees keep their cells, but for one trunk buffer
that the grade's slew limit needs (below), so their insertion and skew stay
close to release 1.4's.

Flavour by path
~~~~~~~~~~~~~~~

The grade's build rebuilds release 1.4 to its routed ECO stage in
``build/1g25/release_1.4`` with a make of release 1.4 (its RTL, settings
and constraints), and its ECO stage (``flow/grade_eco.tcl``) starts from
that database under the grade's constraints. The kit's L, R and SL cells
differ only in their implant layers, so a change of flavour moves no pin
and touches no wire. In rounds, every endpoint under the grade's margin at
SS gives the standard cells on its worst path, clock tree cells aside, and
each of them that is slower than the step's flavour takes it: first LVT,
up to six rounds while paths stay under the margin, then SLVT for the
paths that LVT did not lift. A cell whose faster flavour the kit settings
exclude (the hold delay cells) keeps its own. Setup or hold left after that
would be repaired as release 1.4's ECO stage repairs (setup first, its hold margins
and delay cells, the changed nets routed again); in the grade nothing was
left. The final stage then fills the rows with the fill of each cell's
flavour, SLVT's included.

Each path must keep the margin on two extractions of the same wires. The
router's own, on which the flow and the timing views run, reads the long
nets of the top lighter than sign-off's (5 to 8% on the nets of a path
across the centre, which read +13.8 ps in the flow and -8.1 ps at
sign-off), and the tile's short nets heavier. OpenROAD's extraction with
the kit's rules and the platform's via resistances
(``flow/parasitics.tcl``) gives what sign-off reads: the router
timing sign-off's SPEF read that path at -8.4 ps. The rounds therefore run
on OpenROAD's extraction first and then on the router's (run record
grade-1g25).

The margin is 10 ps of setup at SS (``flavour_margin`` in the grade's
settings), about 1% of the period. It was chosen, not measured: it is over
the routed stage's setup gap to sign-off (1.4 ps, see Repair margins) and
leaves room for the top's view of the tile.

We expected from the analysis the tile at about +10 ps with 300 cells in
LVT and no SLVT, the top at about +10 ps with under 100 cells in SLVT, cell
area unchanged, and power up with the clock (64.27 mW x 1.11 = 71.4 mW at 2
mW a SRAM) and the swapped cells' leakage. Sign-off of release 1.5 gave the
tile +21.0 ps with 276 cells in LVT, the top +15.7 ps with 125 cells in
SLVT and 15 in LVT (0.53% SLVT), hold +9.3 and +9.6 ps, 0.3 um2 more cell
area at the top (the trunk buffer), and 70.96 mW with the SRAMs at 2.2 mW
(run record release-1.5).

Port budgets and clock slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's budgets keep release 1.4's shares of the period (plan, Tile port
budgets): 480 ps input delay for the list, load and threshold ports and the
results, 558 ps for the fill buses, 270 ps for the stall (plus the early
clock of 80 ps until the tree is built), and 480 ps for reset and scan. The
analysis found no tile port under the grade's budgets.

The clock-path slew limit is derived as for release 1.4 (see Clock slew)
with the grade's skew: 90 ps over both levels, less 30 ps for each level's
tree and 20 ps for the tiles' balance at the top, leaves 10 ps for slew, 5
ps a level. ``python3 scripts/clock_slew_budget.py --skew-share 5 --step
1`` on the SS ``SEQ`` and ``INVBUF`` libraries of both flavours gives 4.6 ps
of skew a level at 57 ps and 5.3 ps at 58 ps, 2.2 ps of hold at 57 ps, so
the limit is **57 ps**, set in every SDC of the grade.

Release 1.4's trunk does not meet it. Its west hub drives both west
crossings over 87 um each, and the south-west crossing's input reads 58.5
ps at SS on OpenROAD's extraction (52.2 ps on the router's). The grade
therefore splits that hub before its flavour rounds
(``flow/grade_trunk.tcl``, ``trunk_splits`` in the grade's settings): a
second BUFx16f beside the hub, fed from the same net, drives the south-west
crossing, so both west branches keep their stages. Only the new cell is
placed, and only its three nets are routed again (the router also moves a
few wires of neighbouring nets near the hub). The crossing's input then
reads 51.7 ps, and the top's worst pin is 55.3 ps (the jet FIFO's write
gate), both on OpenROAD's extraction.

Build and checks
~~~~~~~~~~~~~~~~

``make signoff-1g25`` (``make GRADE=1g25 signoff``) does for the grade what
``make signoff`` does for release 1.4, in ``build/1g25``: it rebuilds both
levels, runs the sign-off command on ``signoff/fjf_tile_1g25.toml`` and
``signoff/pyramid_fjf_1g25.toml`` and every own check with the grade's
constraints and limits (clock check at 57 ps and a flat skew of 90 ps), and
compares both LEFs with release 1.4's as the grade's folder rebuilds them
(``pins-against-base``, which first checks those rebuilt LEFs against
release 1.4's SHA-256 sums in ``runs/release-1.4.lef.sha256``). Both
configurations freeze release 1.4's routed ECO layout (its logic,
placement, pins and outline, and in the tile its clock tree and every
routing layer), so sign-off's frozen check fails if the grade moves more
than the plan says. The grade's own clock check reads OpenROAD's
extraction. A grade's make has no rule for the stages that it takes from
release 1.4 and stops with a message there. The grade's constraints are
``constraints/LEVEL_1g25.MODE.sdc``, its settings
``flow/LEVEL/settings_1g25.tcl`` after release 1.4's, and its make settings
``flow/grade.mk``. CI reads the grade's configurations and limits files
with ``signoff validate`` (``make validate-grades``); the grade's build and
every check of it run only in ``make signoff-1g25``.

Grade on release 1.6
~~~~~~~~~~~~~~~~~~~~

From release 1.6 the grade's base is the main design of the same checkout,
rebuilt in ``build/1g25/base``, so the grade follows it without a change of
its own. Release 1.6's top already carries the south-west hub, so the
grade's trunk stage finds the split made and leaves the layout as it is.
The flavour stage leaves spare cells and dont_touch cells as they are and
logs how many lay on paths under its margin (none at either level).
``pins-against-base`` compares the grade's hand-off LEFs with the base's,
and ``make pins-against-release`` compares the base's with an earlier
release's. The grade's cell area goals are the main design's plus 5%
(3,375 and 4,088 um2). On release 1.6 the flavour stage makes 147 of the
tile's cells LVT and 56 of the top's LVT and 38 SLVT (run record
release-1.6).
