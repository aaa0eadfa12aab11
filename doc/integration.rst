Pyramid-FJF integration notes
=============================

Pyramid-FJF is delivered as one hard macro, ``pyramid_fjf``, in ASAP7. It
covers both forward sides for the chip's Level-1 jet feature extractor and
takes one event every 506 cycles of ``clk_core`` (1.125 GHz). Inside it,
eight copies of the hardened tile ``fjf_tile`` surround a centre that the
top keeps. This build has 96 tower-bank entries per octant, which software
can read in the INFO register. The ports, word formats and registers are
specified in the Pyramid-FJF interface note.

Figures named with a run come from the records in ``runs/``. The delivered
views are those of release 1.7 (record release-1.7): release 1.6's tile,
and release 1.6's top with the saturated jet flag added by a metal-only ECO
(Saturated jet flag, below). Release 1.6 is release 1.4's design, laid out
again at both levels with spare cells for metal-only ECOs (Spare cells,
below), with the same outline and keep-out as releases 1.0 to 1.4. Both
LEFs are byte-equal to release 1.4's and 1.3's (Pins), so a chip that took
those LEFs needs no new ones. The top's GDS, timing views, netlist, scan
chain file, spare list and parasitics are new in release 1.7; the tile's
are those of release 1.6 but for the parasitics, now OpenROAD's. The SRAMs are clocked only in the cycles that use them,
which changes nothing at the ports, and every clock pin inside sees at most
60 ps of slew. Figures that no later release changed still name
release-1.0 to release-1.3. Release 1.5 adds a faster bin of release 1.4,
closed at 1.25 GHz in the same slot (Speed grade 1.25 GHz, below).

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 358.56 x 287.28 um (1.25:1), origin at the south-west corner
   * - signal routing inside
     - M1 to M7
   * - supply
     - M8 and M9 mesh, 1.6 um straps at a 10 um pitch, with M7 straps under
       it. The M9 straps are the supply pins
   * - keep-out
     - 40 x 40 um at the south-east corner (x 318.56 to 358.56, y 0 to 40)
   * - macros inside
     - 8 x ``fjf_tile``, 5 x ``fakeram7_128x64``, 1 x ``fakeregfile_128x64``,
       and one ``fakeregfile_64x64`` in each tile

The abstract closes M6 to M9 over the whole outline, and M1 to M5 and the
implant layers everywhere but in the keep-out, so the chip routes over the
block only on M1 to M5 in the keep-out.

Pins
----

Signal pins are 0.024 x 0.084 um shapes on the outline, M4 on the west and
east edges and M5 on the north and south edges (release-1.0). Their places
below are those of release 1.3, which the flow takes from a frozen table
(``flow/pyramid_fjf/pin_places.txt``). Release 1.4 keeps them: ``make
pins-against-release`` found its LEFs equal to 1.3's in outline and every
pin's direction, use, layer and shapes, 351 pins of the top and 310 of the
tile (release-1.4). They are not those of earlier releases: each of
releases 1.2 and 1.3 placed its pins anew, and 301 of the 349 signal pins of 1.3 stand elsewhere than in
1.2 (``clk_cfg`` at x 150.4 against 169.8, and 161.7 in 1.0 and 1.1). The
LEF of each release gives its own places. Each pin keeps its side, but the
order of the bits along an edge changed too.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - place along the edge (um)
     - clock
     - input delay
     - output delay
   * - west
     - M4
     - ``tower_b_valid``, ``tower_b_ready``, ``tower_b_data[63:0]``
     - y 117.4 to 131.6
     - ``clk_core``
     - 444 ps
     - 356 ps (ready)
   * - west
     - M4
     - ``tower_a_valid``, ``tower_a_ready``, ``tower_a_data[63:0]``
     - y 132.3 to 187.4
     - ``clk_core``
     - 444 ps
     - 356 ps (ready)
   * - east
     - M4
     - ``jet_valid``, ``jet_ready``, ``jet_data[63:0]``
     - y 135.8 to 160.6
     - ``clk_core``
     - 444 ps (ready)
     - 356 ps
   * - north
     - M5
     - ``axi_*`` (106 pins)
     - x 1.0 to 312.4
     - ``clk_cfg``
     - 800 ps
     - 800 ps
   * - north
     - M5
     - ``cfg_rst_n``
     - x 298.5
     - ``clk_cfg``
     - 444 ps
     -
   * - north
     - M5
     - ``clk_cfg``
     - x 150.4
     -
     -
     -
   * - south
     - M5
     - ``clk_core``
     - x 189.7
     -
     -
     -
   * - south
     - M5
     - ``core_rst_n``
     - x 192.0
     - ``clk_core``
     - 444 ps
     -
   * - south
     - M5
     - ``scan_en``
     - x 44.2
     - ``clk_core``
     - 444 ps over two cycles
     -
   * - south
     - M5
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - x 1.0 to 318.4
     - ``clk_core``, chain 3 on ``clk_cfg``
     - 444 ps
     - 356 ps

Every delay is the chip's share of the cycle, counted from the mean clock
arrival at the block's registers (see Clocks), with 0 ps as the hold
bound. In the ``shift`` mode every port has 4 ns each way at 10 ns. No
budget is given for either ready signal, so each takes the other stream's
budget in the same direction.

The budgets assume that a ``BUFx4_ASAP7_75t_L`` drives each input and that
each output drives 5 fF. The SS Liberty view gives the input pins 4.1 to
8.5 fF on the streams, up to 12.1 fF on ``axi_wdata`` and 12.9 fF on
``clk_cfg``, and the outputs a limit of 92 fF.

Every output comes from a register, with two exceptions that the Liberty
views carry as combinational arcs. ``cfg_rst_n`` pulls ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` low
directly (about 150 ps at SS with the budgets' driver and load), and each
``scan_out`` passes an AND gate with ``scan_en``. The handshake inputs and
the resets pass logic before their first register (``jet_ready``, for
example, drives the jet FIFO's read enable). The AXI pins are spread along
the north edge, while the register block sits in the east strip. Address
bits 1:0 of both AXI channels are not read, because the register map is
word addressed.

Since release 1.1 the AXI read data and both response codes leave through one
gate behind their frozen registers. The 1.1 registers have read-data and
response registers of their own, joined at the port buffers, so that the
frozen read path keeps its timing.

Timing the SS and FF Liberty views with these budgets, with the chip's
registers clocked at the middle of the block's clock tree path, met every
port (release-1.4). The smallest slacks were 72.7 ps of setup at SS on
``jet_ready`` and 33.1 ps of hold at FF on ``axi_wvalid``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - uncertainty (setup, hold)
     - mean insertion delay SS, TT, FF
     - clock tree path in the Liberty view, SS
   * - ``clk_core``
     - south, x 189.7, M5
     - 888.9 ps
     - 27 ps, 8 ps
     - 343.2, 259.5, 211.9 ps
     - 309.1 to 378.7 ps
   * - ``clk_cfg``
     - north, x 150.4, M5
     - 1777.8 ps
     - 53 ps, 8 ps
     - 346.4, 256.6, 204.7 ps
     - 332.4 to 360.7 ps

``clk_cfg`` is ``clk_core`` divided by two outside the block, and its rising
edges must reach the pins aligned with those of ``clk_core``. The block
times every path between the two clocks as synchronous and has no
synchronizers, so any offset between the pins comes out of those paths'
margins. The chip should keep it within the 8 ps hold uncertainty.

The insertion delay is the mean clock arrival at the registers, from the
pin, measured in the sessions that wrote the timing views (release-1.4). The
port budgets count from it, so the chip's registers at the other end of
each port should see their clock that much after the block's pin. The
Liberty views also carry the clock tree path of each clock pin, from its
earliest to its latest register. Its middle lies within 1 ps of the mean
at SS. Inside the block, ``clk_core`` skew over all 28,232 flops of the top
and the tiles is 53.0 ps at SS and 35.5 ps at FF, against the
specification's 100 ps, and no clock pin of either level sees more than 60
ps of slew at any corner, the limit that every SDC of the block sets
(release-1.4). Since release 1.4 the tiles take ``clk_core`` from a trunk of
their own inside the block, which changes nothing at the pin.

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The
Liberty views carry those derates and the 10% derate of the SRAMs'
typical-only views, so the chip adds none for the block.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n``
     - ``clk_core``
     - 2 cycles
     - feeders, sequencer, tiles, output unit, jet FIFO pointers
     - registers, counters, list SRAMs, tower buffers
   * - ``cfg_rst_n``
     - ``clk_cfg``
     - 1 cycle
     - registers (to their reset values) and counters
     - an event in progress

Both are active low and synchronous to their own clock, and either may be
applied alone or both together. No port accepts a transfer while the logic
behind it is in reset. Each pin is registered inside the block before it
fans out, so the ports enter and leave their reset state a few cycles after
the pin. ``tower_a_ready``, ``tower_b_ready`` and ``jet_valid`` clear one
``clk_core`` edge ahead of the units behind them and come back only after
those units have left reset. The cycle of each port's change, counted from
the pin, is given in "Resets at the ports" of the interface note, which
also gives what happens to a transfer on the way. The list SRAMs keep their
contents through both resets, so software need not load the lists again.

Scan
----

The block has 20 chains, all inside it, which shift at 100 MHz with both
clocks at 10 ns and in phase.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - clock
     - flops each
   * - 0, 1
     - top
     - ``clk_core``
     - 1504
   * - 2
     - top
     - ``clk_core``
     - 1505 (1504 up to release 1.6)
   * - 3
     - top
     - ``clk_cfg``
     - 375
   * - ``4 + 2k``
     - tile ``k``, its chain 0
     - ``clk_core``
     - 1482
   * - ``5 + 2k``
     - tile ``k``, its chain 1
     - ``clk_core``
     - 1483

- The chains shift while ``scan_en`` is 1. It is also the clock gates'
  test enable, so every gated flop shifts.
- ``scan_en`` must stay at 0 through every functional capture, and may
  change only between scan loads with the clocks stopped. Sign-off times
  the function with it held at 0, and the layout gave its own paths two
  cycles.
- Each ``scan_out`` is ANDed with ``scan_en`` at the end of its chain, so it
  is low throughout function.
- ASAP7's scan flop has only an inverted output, so the data inverts at
  every flop. The order of each chain, from ``scan_in`` on, is in
  ``pyramid_fjf.scan_chains.txt`` and, for each tile copy,
  ``fjf_tile.scan_chains.txt``.

A shift simulation passed a pattern through all 20 chains of the routed
netlists (release-1.7). Since release 1.2 each chain runs leaf by leaf of
the clock tree, so its order differs from 1.1's, and the top's differs
from 1.3's since its tree changed in 1.4; the chain files give it. The
lengths above are release 1.6's spare-cell layout and release 1.7's.
Release 1.7's ECO puts its spare flop into chain 2 between
``u_output.u_fifo_control.read_addr[4]`` and ``read_addr[5]``, so chain 2
is one flop longer and, with one more inverting flop, its ``scan_out``
shows the complement of what a release 1.6 pattern expects. Test patterns
for release 1.7 must be made from its own chain file.

Supply and power
----------------

The block has one supply pair, VDD and VSS. Its pins are the M9 straps,
35 of VDD and 36 of VSS, 1.6 um wide, running north to south over the whole
outline at a 10 um pitch (release-1.0). The chip connects to them from above.

The static drop is at most 3% of the supply on each rail, shared out as
1.0% in the tile and 2.0% in the top, because the two add up.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - static drop in the tile, VDD and VSS
     - 1.0%
     - 0.23%, 0.25%
     - release-1.4
   * - static drop in the top, VDD and VSS
     - 2.0%
     - 1.23%, 0.86%
     - release-1.4
   * - power of one tile copy, reference workload, TT
     - none
     - 4.70 mW (1.1: 10.36 mW)
     - release-1.4
   * - power of the block, reference workload, TT
     - none
     - 64.27 mW (1.3: 64.68 mW, 1.1: 124.54 mW)
     - release-1.4

The top's drop counts every tile copy at the tile's own 4.70 mW, and it
feeds each net over its M9 straps, every strap held at the supply along its
whole length. The chip's own drop down to those straps comes on top, and
feed points spaced wider than the straps raise the block's share as well.

Keep-out
--------

The 40 x 40 um square at the south-east corner is left for the chip's
process monitor and thermal sensor. The block places no cells there and has
no wire, via or pin shape below M6 there, as the keep-out check on the
routed top confirms. Its rows stop at the keep-out, so no rail of the block
enters it. Above it the block has its M6 and M7 supply straps and the M8
and M9 mesh with their vias, but no signal wire (views-1, on the layout of
the RTL freeze), and the abstract closes M6 to M9 there.

- The chip may place cells in the keep-out and route on M1 to M5 there.
  Nothing can reach it from above, so its supply and signals come in
  sideways on M1 to M5 across the block's south or east edge.
- The abstract gives the block's footprint with the keep-out cut out, on an
  OVERLAP layer. A placer takes it only where the technology LEF declares
  that layer. The kit's technology LEF ships the declaration commented out,
  and with it as it is the footprint is dropped with a warning and the
  whole rectangle blocks placement.
- With the OVERLAP layer declared, two cells placed by hand in the keep-out
  passed the placement check and their three nets routed on M2 to M5
  without violations (release-1.0). The detailed placer moved such cells out
  of the outline all the same, so the chip's cells there are placed by
  hand and fixed.

Views delivered
---------------

``make views`` writes them from the routed databases into
``build/handoff/pyramid_fjf`` and, for the
tile, ``build/handoff/fjf_tile``.
``make read-views`` reads the top's back as the chip would.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pyramid_fjf.gds``
     - merged layout of the top and the eight tiles (SRAMs as empty cells)
   * - ``pyramid_fjf.lef``
     - abstract, self-contained: pins, M9 supply pins, obstructions and the
       footprint without the keep-out
   * - ``pyramid_fjf_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views of the ``func`` mode, each written in a session of its
       own corner
   * - ``pyramid_fjf.v``, ``pyramid_fjf.scan_chains.txt``
     - routed netlist and the order of the top's chains
   * - ``pyramid_fjf_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the top's nets for each corner that sign-off times,
       extracted as sign-off extracts them (Parasitics, below)
   * - ``pyramid_fjf.func.sdc``, ``pyramid_fjf.shift.sdc``
     - the block's constraints of each mode. They source the sign-off
       command's ``sdc.tcl`` for ``at_mean_arrival``, which sets the port
       budgets against the mean register clock arrival. The func file holds
       ``scan_en`` at 0 by case analysis only when ``SIGNOFF_MODE`` (a Tcl
       or environment variable) is set. As delivered, without it, a chip's
       timing run gets the multicycle branch: paths from ``scan_en`` have
       two cycles for setup
   * - ``fjf_tile.*``
     - the same views of the tile, as the top was built on them

The Liberty area (33,170.7 um2 in release 1.6) is that of the cells and
macros inside. The outline is the LEF's.

Parasitics
~~~~~~~~~~

Each level's SPEF is OpenROAD's extraction of its final DEF, with the kit's
rules (``rcx_patterns.rules``) and the platform's via resistances. Sign-off
extracts the same DEF in the same way before it times the block, and our
clock checks and flat timing read the same extraction. The kit has one set
of rules, so sign-off times SS, TT and FF on one extraction, and the three
files of a level are copies of it. On release 1.6's layout the hand-off
files equal sign-off's SPEFs in every net's capacitance and resistance.
Only the date line differs.

Release 1.6 and earlier handed off the router's own extraction instead,
with one file for the tile (``fjf_tile.spef``). That extraction has no coupling capacitance and
gives other loads, so a chip that took those files should take these. On
release 1.6's layout the two compare as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, sign-off's
     - tile, router's
     - top, sign-off's
     - top, router's
   * - nets
     - 19,474
     - 19,474
     - 24,672
     - 24,676
   * - capacitance over all nets
     - 45.88 pF
     - 49.35 pF
     - 100.20 pF
     - 105.99 pF
   * - of which coupling
     - 27.32 pF
     - none
     - 60.53 pF
     - none
   * - resistance over all nets
     - 10,802 kOhm
     - 10,606 kOhm
     - 16,905 kOhm
     - 16,715 kOhm
   * - heaviest net in sign-off's (``_02992_``, ``net65579``)
     - 43.78 fF, 6,266 Ohm
     - 45.17 fF, 6,181 Ohm
     - 25.33 fF, 1,399 Ohm
     - 23.61 fF, 1,389 Ohm
   * - largest difference on one net
     -
     - +2.70 fF on 34.99 fF
     -
     - +6.30 fF on 19.89 fF

The router's extraction of the top also holds four AXI address nets
(``axi_araddr[1:0]``, ``axi_awaddr[1:0]``), which have no wire because the
register map does not read them.

The timing views are still written on the router's extraction. On release
1.6's top, views written on OpenROAD's extraction moved the smallest port
slack of each group by at most 15 ps at SS and FF (``axi_wvalid`` setup at
FF, 605.4 against 590.4 ps), and every port still met its budget.

Estimates
---------

- The SRAMs have typical views only. Paths through them are derated by 10%
  at every corner.
- Power and IR drop count each SRAM at an assumed 2 mW.
- The kit has one set of extraction rules, so the three SPEF files are
  equal.
- The DRC deck of the sign-off runs on a random sample of windows: 36 of
  the tile's 64 and 209 of the top's 1,044 in release-1.4.

Sides out of step (release 1.1)
-------------------------------

Release 1.1 shows at the registers when the two tower streams are paired out
of step. The interface note ("Tower word", "Sides out of step") specifies it.

.. list-table::
   :header-rows: 1

   * - register
     - use
   * - STATUS bit 2
     - set when a pairing found the sides a multiple of four events apart;
       sticky until STEP_CLEAR bit 0 or ``cfg_rst_n``
   * - STATUS bits 13:8 (DRIFT)
     - signed difference of the events that side A and side B passed since
       the last reference, positive when side A is ahead
   * - SKIPPED_A, SKIPPED_B (0x028, 0x02C)
     - events that each side skipped after losing a start flag, saturating at
       65,535
   * - STEP_CLEAR (0x030)
     - bit 0 clears bit 2 and both skip counts, bit 1 makes the next pairing
       the reference

The chip's software polls STATUS, for example once per monitoring interval,
and logs the skip counts. A set bit 2 means that every event since the
drift has mixed the two sides of different crossings, and DRIFT says how far
and which way the links are apart. The block does not bring the sides back
itself. Software clears run, waits for STATUS to show idle, has the links
brought back in step, for example by dropping ``DRIFT`` events on the side
behind (side B when DRIFT is positive) at its deserializer, writes
STEP_CLEAR with bits 0 and 1 set, and sets run again. A link may have
delivered the first two words of one event when STATUS shows idle (interface
note, "Settings while events run"). A core reset alone does not help,
because the first pairing after it takes the sides as in step wherever they
are. Events paired while bit 2
was set should be marked bad by the chip, since the jet words carry no sign.

The sign rests on the flags that the block takes: a drift that a start flag
set in error makes, or one that arises before a reference, and events that
lose both flags, are not shown (review rows R19 and R20).

Speed grade 1.25 GHz (release 1.5)
----------------------------------

From release 1.6 the grade is built on release 1.6's layout, spares
included, and its views change with it. The paragraphs below give release
1.5's grade of release 1.4, and run record release-1.6 gives the grade's
figures on release 1.6.

The block also comes as a faster bin, grade ``1g25``, with the same
function, outline, pins, keep-out, supply straps and scan chains as
release 1.4. It is release 1.4's layout with 276 cells of the tile and 140
of the top in faster flavours, and one more buffer in the top's clock trunk
(plan, Speed grade 1.25 GHz; run record grade-1g25). Its views are built by ``make GRADE=1g25 views`` in
``build/1g25/handoff`` and read back by ``make GRADE=1g25 read-views``.

.. list-table:: Clocks and budgets of the grade
   :header-rows: 1

   * - item
     - grade 1g25
     - release 1.4
   * - ``clk_core`` period, uncertainty (setup, hold)
     - 800.0 ps, 27 ps, 8 ps
     - 888.9 ps, 27 ps, 8 ps
   * - ``clk_cfg`` period, uncertainty
     - 1,600.0 ps, 53 ps, 8 ps
     - 1,777.8 ps, 53 ps, 8 ps
   * - mean insertion delay, SS, TT, FF
     - 343.1, 259.4, 211.9 ps (``clk_core``); 346.4, 256.6, 204.7 ps
       (``clk_cfg``)
     - 343.2, 259.5, 211.9 ps; the same
   * - ``tower_*``, ``jet_*`` and other ports, input and output budget
     - 400 ps, 320 ps
     - 444 ps, 356 ps
   * - ``axi_*``, input and output budget
     - 720 ps, 720 ps
     - 800 ps, 800 ps
   * - scan shift, both clocks
     - 100 MHz, budgets 4.0 ns
     - the same
   * - clock-pin slew inside, every corner and mode
     - at most 57 ps (55.3 ps at SS on OpenROAD's extraction)
     - at most 60 ps
   * - ``clk_core`` skew over all flops, SS and FF
     - 51.9 ps, 34.7 ps (limit 90)
     - 53.0 ps, 35.5 ps (limit 100)
   * - power of the block on the reference workload, TT
     - 70.96 mW, with each SRAM at an assumed 2.2 mW
     - 64.27 mW, 2.0 mW a SRAM
   * - static drop in the tile and the top, VDD
     - 0.27% and 1.37%
     - 0.25% and 1.23%

The grade's views differ from release 1.4's as follows.

- LEF. The tile's is byte-equal to release 1.4's, since the tile has no
  SLVT cell. The top's has the same outline and pins (``make
  pins-against-base``) and adds SLVT implant obstructions over its footprint
  beside the LVT and RVT ones.
- GDS, netlist and Liberty. Cells change flavour, so the cell names in the
  netlist and the layouts' implant shapes differ, and the timing views are
  faster on the changed paths. The tile's SPEF holds release 1.4's
  parasitics, since no wire moved, and only the cell names on its pins
  differ. The top's also differs on the trunk buffer's three nets and on
  the few neighbouring nets whose wires the router moved.
- SDC. The grade's constraints (``pyramid_fjf.func.sdc`` in the grade's
  hand-off) carry its periods, budgets and the 57 ps clock slew limit.

Spare cells (release 1.6)
-------------------------

Release 1.6 is release 1.4's design laid out again with groups of spare
cells for metal-only ECOs: 16 groups in the tile, so each of the eight
copies carries its own, and 20 in the top's own area, 2,516 cells and
321.5 um2 over the block (plan, Spare cells). The function, RTL, outline,
keep-out and pins are release 1.4's.

- Views. Both LEFs keep release 1.4's pins (``make pins-against-release``
  against release 1.4's hand-off). The GDS, netlists, timing views and
  parasitics are new, since both levels were placed and routed again. The
  netlists hold the spares as unconnected logic: inputs on tie cells,
  outputs open, and the spare flops' clock pins on ``clk_core``'s tree.
  They are on no scan chain, so the chains and their lengths are
  unchanged.
- Spare list. ``make views`` writes ``LEVEL.spares.csv`` beside each
  level's views in ``build/handoff/LEVEL``. After one comment line it has
  one row a spare: ``instance``, ``group``, ``master``, ``x_um`` and
  ``y_um`` (the lower-left corner in the level's own frame, in um),
  ``orientation`` (as in DEF), ``state`` (``free``, or ``in use`` from
  release 1.7), ``inputs`` and ``outputs`` (``PIN=NET`` pairs, ``OPEN``
  for an open pin). Every input of a free spare but a flop's clock is on
  its group's tie net ``GROUP_low``. A spare is in use when an input leaves
  that net or an output drives a cell outside its group, and a tie cell
  when it drives a spare in use. The tile's places are in the tile's
  own frame. The copies ``u_tile0`` to ``u_tile7`` stand at the top in the
  orientations R0, R0, MY, MY, R180, R180, MX and MX.
- Metal-only ECOs. A fix that the spares serve changes signal wires and
  vias from V1 and M2 up (M6 in the tile, M7 at the top) and nothing
  below, so the base layers of release 1.6 stay valid. A fix inside the
  tile changes all eight copies alike.

Saturated jet flag (release 1.7)
--------------------------------

Release 1.7 adds one flag for the chip's trigger. Trailer bit 62 is 1 when
any jet word of the event, on either side, has a saturated seed sum (bit
27) or ring sum (bit 13), so the trigger reads one bit of the trailer and
need not scan the event's jets. Jet words keep bit 62 at 0, and nothing
else changes at the ports or in the registers. The interface note ("Jet
word", "Saturated jet flag") gives the rule and its cases under
backpressure and around a core reset.

Release 1.6 and earlier releases write bit 62 as 0 in every trailer, and no
register tells the releases apart. The chip's software must therefore know
which release it carries before the trigger relies on the bit.

- Pins. The views' pins do not change. Both LEFs stay pin-equal to release
  1.4's, which ``make pins-against-release`` checks against release 1.4's
  hand-off, as for release 1.6.
- Layout. The change is a metal-only ECO on release 1.6's routed top (plan,
  Metal-only ECOs, and Trailer flag by metal-only ECO). The top's base
  layers, placement and clock tree are those of release 1.6, and the tile
  is unchanged. Eight spare cells of group ``spare_east_0_2`` are in use,
  and the spare list marks them. The top's GDS, netlist, parasitics and
  timing views are written again from the ECO's layout.
- Scan. Chain 2 takes the ECO's spare flop and grows to 1505 flops (see
  Scan above); its new order is in ``pyramid_fjf.scan_chains.txt``.
- Figures. Setup at the top is +41.0 ps and hold +6.1 ps, the flag's own
  paths +152.9 ps and +6.9 ps, power 65.28 mW and the flat figures within
  0.5 ps of release 1.6's. Run record release-1.7 gives them all and the
  hand-off files with their sums.

Open items and known limitations
--------------------------------

- Review row R12, in release 1.0: the event tag has two bits, so sides that
  drift four events apart carry equal tags and pair the wrong events. The
  interface note ("Tower word") gives the outcome: every later event mixes
  the two sides of different crossings, and neither the jet stream nor
  MALFORMED shows it. Release 1.0 keeps this open in its pending list,
  and with it the links must keep the loss of start flags to the drifts
  that come back in step. Release 1.1 shows such a drift (above).
- The feed points that the chip's grid gives the block's M9 straps, and the
  drop that they add.
- Whether the chip needs M6 or M7 over the keep-out for the sensor's own
  wiring. The block has supply straps on both there today, and no signal
  wire.
- The chip's technology LEF must declare the OVERLAP layer for its cells to
  go into the keep-out.
