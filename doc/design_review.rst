Pyramid-FJF design review
=========================

The plan was reviewed against the requirements before design work began.
Reviewers worked concrete cases through it and kept only faults that they
could show with a failing case. A second review of the fixed plan found R12
to R16. R17 is a fault of the RTL's stream ports, which the testbench worked
around until the ports were fixed, and R18 one of the list window that the
reset sweep found. R19 to R24 came from a review of the release 1.1 change
(interface note, "Sides out of step"), made against the requirements and the
interface note alone, before the change was built. R25 to R27 came from a
review of the release 1.2 recovery (the SRAM clock gates, the gates' place
in the top's tree, the scan order by clock leaf and the tile's input hold
budgets), made on the change and on trial builds of both levels before it
was signed off. R28 came from a review of the release 1.3 halo map write,
made on the RTL change by reading it and by proving the register block
against release 1.2's. R29 to R31 came from a review of the release 1.4
clock distribution at the top (the tiles' clock trunk and the hold delay
cells), made on the plan, the scripts and the release build by a reviewer
who had no part in them. R32 to R39 came from a review of the 1.25 GHz
speed grade (plan, Speed grade 1.25 GHz) on its scripts, constraints,
configurations and a complete build, by a reviewer who had no part in it.
R40 to R50 came from a review of the spare cells of release 1.6 (plan,
Spare cells), made on the plan section and then on the placed and routed
layouts of both levels by a reviewer who had no part in them, working a
flop and three gates at the tile's far corners, at the feeders, beside the
compactor and at the channels' reset flops, a spare on a scan chain, and
the groups against the top's clock trunk. R51 to R59 came from a review of
the release 1.7 metal-only ECO (plan, Trailer flag by metal-only ECO), made
on the requirements, the interface note, the ECO's plan, recipe, stage and
configurations and two successive builds of the ECO layout by a reviewer
who had no part in them. R60 was found when the grade's ECO was built. Each fix is a rule of the specification,
and each row names the testbench run (``+test=NAME``), the sign-off check or
our own check (its make target) that covers it. The cases were worked at the
planned 80 entries, and the fixes hold unchanged at the 96 entries that we
build.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first event after a core reset ran pass 1 on a tower bank that no
       earlier phase had loaded. At one event every 506 cycles, side B's pass
       2 loaded the next side A from a half the feeders had not filled. With
       a row count of 1, pass 2 was shorter than the 14-read load.
     - high
     - The bank load is a sequencer phase of its own. Pass 1 of a side starts
       only when its load is done and its half is complete, and each half has
       a complete flag that the sequencer clears once side B is loaded.
     - ``rowcount``, ``malformed`` (late events), first event of every run
   * - R2
     - A stall during the bank load held the tile's buffer address while the
       buffer read again, so entries 30 to 35 took the towers of 36 to 41. A
       held vector lost its ring-sum row the same way. The kit's macro models
       did not show it.
     - high
     - Every SRAM's read data is captured in the cycle it appears into a
       register that the stall does not hold. The bank load runs from a
       counter that the stall does not hold, and the compactor keeps each
       held vector's ring-sum row. Our macro models drive X on a port that
       was not read.
     - ``dense``, read-capture assertions in the tile, sequencer and output
   * - R3
     - After a core reset in mid-event, or one lost link word, the feeders
       counted from a wrong word. Every later event put towers in the wrong
       octants while every length still read 86.
     - high
     - Tower words carry start, last and a two-bit tag. The feeders hunt for a
       start flag and drop and count an event of the wrong length or with
       mismatched tags.
     - ``reset_core``, ``reset_both``, ``malformed``, MALFORMED checked
   * - R4
     - Counters in the ``clk_cfg`` block saw core events only on every second
       core edge, so eight jets in eight cycles counted as four.
     - high
     - The counters count on ``clk_core``. A read returns a snapshot held for
       a whole ``clk_cfg`` cycle.
     - every run checks every counter against the model
   * - R5
     - A window write while the sequencer read the same single-port SRAM lost
       one access. A 32-bit write rewrote all 64 bits. A write between the
       two sides gave them different lists, and one during a core reset was
       dropped while AXI answered OKAY.
     - high
     - A staging register collects the word and the upper-half write commits
       it. The window reaches the SRAM only while run is clear and the
       sequencer is idle, never in core reset, and answers SLVERR otherwise.
     - ``registers``, ``reset_core``
   * - R6
     - With one FIFO entry free and ``jet_ready`` low, the compactor filled
       the FIFO while the stall stayed low, the next two vectors arrived
       before the stall acted, and a vector was lost.
     - high
     - The stall's next state is judged after this cycle's FIFO write and
       counts the candidates in both held vectors and in the arriving one.
     - ``dense``, no-drop assertion in the output
   * - R7
     - Octants start in mid-word (``4k mod 6``), so straddling writes needed
       173 bus writes a side. With both streams in step both buses wanted the
       same tile, and ingest took 346 to 432 cycles, more than an event.
     - high
     - The feeders rotate towers into whole words and collect halo towers
       into whole words (15 writes a tile and side at 80 entries, 18 at 96).
       Side B waits while side A writes the same tile, which leaves it about
       one octant behind, and its link carries the lag. Ingest is bounded
       at 200 cycles.
     - ``nostall`` (``FIGURE nostall_event_cycles``, 324 against 360)
   * - R8
     - A new halo map taken at the sequencer's event boundary reached the
       feeders in mid-event, so one tile held halo towers from two maps.
     - medium
     - The feeders take the halo map at their own start of event. Threshold
       and row count are taken when the event starts in the tiles.
     - ``registers``
   * - R9
     - At the smallest outline (264 x 330 um) the top's utilization, with
       tiles and SRAMs counted as blocks, was 65% rather than 53%. The plan
       had counted the top's own cells alone.
     - medium
     - Top utilization counts cells, SRAMs and tiles over the core less the
       keep-out. 53% gives about 363 x 291 um, with the extra area in the
       strips and the south band.
     - ``check-floorplan``, ``check-floorplan-top`` (utilization of each
       level, in CI)
   * - R10
     - M6 and M8 both run east to west, so no M8 strap crossed a tile's M6
       supply pin, and V7 lands only on M7.
     - medium
     - Vertical M7 straps over every tile and the top's own areas. M5 straps
       over the top's SRAMs.
     - sign-off grid and ir at both levels
   * - R11
     - The stall-path clock gates see the clock about 80 ps before their
       flops at SS, outside the 44 ps window in which sign-off keeps
       registers on port paths.
     - medium
     - The stall budget counts the early clock. The tile's sign-off
       configuration lists no registers clocked apart, and its clock check
       passes without them.
     - sign-off clocks at the tile, ``clock-check-tile``,
       ``flat-timing-top``
   * - R12
     - After a core reset, or a lost start flag on one link, the sides were
       one event apart. Every pair then carried different tags, and both
       sides dropped every event without end.
     - high
     - Only the side with the older tag (modulo 4) is discarded up to its
       next start word, and the other side waits at its start word. One or
       two events are lost. The tag has two bits, so that holds only while
       side A is at most two events ahead or side B one. Any larger drift
       leaves the sides paired four events apart, and the wrong jets carry
       no sign of it at the ports (interface note, "Tower word"). That case
       stays open in release 1.0. Release 1.1 counts skipped events and
       sets STATUS bit 2, with DRIFT, when lost start flags leave the sides
       paired out of step (interface note, "Sides out of step").
     - ``malformed`` (side A loses four start flags, and the events that
       follow pair four apart as the model gives), ``reset_core``; in 1.1
       the patched ``malformed`` (sign against the model for drifts on
       both sides)
   * - R13
     - With ``jet_ready`` low over several events without candidates, the
       vectors stayed empty and the stall never rose, so trailers overran the
       full FIFO.
     - high
     - A trailer that is waiting, or due on the next edge, counts as a held
       word in both stall conditions.
     - ``empty_backpressure``
   * - R14
     - Clearing run stopped only the sequencer's next event. The feeders went
       on taking events, and idle could be reported while a half still held
       an event, so a new halo map or list reached part of the work.
     - medium
     - Run also gates the feeders at event boundaries. Buffered events are
       still processed, and idle is reported only when both halves are empty.
     - ``registers``, ``rowcount``
   * - R15
     - Side A, running ahead while side B was held, started the next event
       in the half whose side B was still missing, and overwrote side A of
       the waiting event.
     - high
     - Each half has a filled flag for each side, set when that side starts
       writing the half and cleared when the event is released or dropped. A
       side waits while its own flag is set.
     - ``skew``
   * - R16
     - The top's IR-drop run could count the tiles at a fixed or zero power,
       so the top's drop read low while the tiles draw most of the current.
     - medium
     - The top counts each tile instance at the tile's own measured power on
       the sustained workload, buffer included. The sign-off command applies
       a hardened block's own run's power by default, and the top's
       configuration sets no figure that would replace it.
     - sign-off power and ir at ``pyramid_fjf``
   * - R17
     - Tower ready stayed high into the first edge at which the feeder
       queue was reset, two edges after ``core_rst_n`` was first sampled low.
       A word taken on that edge, which a 2-cycle pulse allows in the first
       cycle after it, went into a queue that was being cleared and was
       lost. ``jet_valid`` could likewise hand over a word on the edge that
       reset the output skid.
     - high
     - Tower ready and ``jet_valid`` clear from the first reset stage, one
       edge ahead of the queues and the skid, and rise only after their last
       reset edge.
     - the port checks against the reset pins, which every run carries, and
       ``reset_core``, ``reset_both``, ``reset_sweep``
   * - R18
     - An upper-half window write that the registers started as
       ``core_rst_n`` fell was answered SLVERR but reached the row. At one
       offset the sequencer wrote the SRAM on its first reset edge. At the
       next it wrote the row a cycle earlier, and its reset cleared done
       before any ``clk_cfg`` edge had seen it.
     - high
     - The sequencer refuses a window access that meets the first reset
       stage and never writes the SRAM then. A write it makes keeps done up
       until a ``clk_cfg`` edge has seen it, so it ends with OKAY.
     - ``reset_sweep`` (window trials at every offset of each reset)
   * - R19
     - 1.1. A start flag set in error inside an event was dropped on tags and
       counted as a passed event. With its own tag and four lost start flags
       after it, DRIFT read 5 and the drift of four went unseen. Four such
       flags in one event set the sign on sides in step. With a tag two or
       three ahead, one false start alone left the sides four apart through
       the tag rule, which release 1.0 already does and does not list.
     - high
     - A start word that reaches a side's head while that side owes a last
       flag makes the next pairing a reference, so the sign is never set
       falsely. The drift that a false start makes, alone or with other
       losses, stays unseen, and the specification lists it. The fix that
       would also show it (a start found while owing is no pass, a pairing
       on it is not judged, and its early end passes the other side's event)
       was not taken for 1.1.
     - ``malformed`` (start flag inside an event after the reference, no
       sign)
   * - R20
     - 1.1. A missing last flag on word 85 left the side owing. The last flag
       of the next event, whose start flag was also lost, paid the debt, so
       that skip went uncounted and a drift of four read 3. Events that lose
       both flags leave no count at all.
     - high
     - A side whose own word 85 ended the event owes nothing, so the skip
       after it counts. Events without either flag stay unseen, because the
       sign rests on the flags that the block takes. Counting the words of a
       hunt was not taken for 1.1.
     - ``malformed`` (missing last flag on word 85, then four lost start
       flags, sign set)
   * - R21
     - 1.1. Once the links were brought back in step, DRIFT kept its old
       value and every pairing set the sign again. A core reset instead took
       sides still four apart as in step.
     - medium
     - STEP_CLEAR bit 1 makes the next pairing a reference. The
       specification gives the recovery order (clear run, wait for idle,
       bring the links back in step, STEP_CLEAR bits 0 and 1, set run) and
       says that a core reset alone does not help.
     - ``malformed`` (STEP_CLEAR bit 1 and the recovery sequence)
   * - R22
     - 1.1. Two streams with a drift of four and of eight read the same
       counts and bit, so software could not tell how far the links are
       apart.
     - medium
     - STATUS bits 13:8 read DRIFT as a signed number.
     - ``malformed`` (DRIFT read for a drift on each side)
   * - R23
     - 1.1. The rule for a pairing that meets a STEP_CLEAR rested on the
       cycle of the pairing, which the ports do not show, so no bench could
       check it.
     - low
     - The order of a clear and a skip or pairing on its two edges is free.
     - ``malformed``, ``reset_sweep`` (clears away from skip trains)
   * - R24
     - 1.1. "Still taking words" did not say whether a side that ended its
       own event with a last flag set in error owes the real one.
     - low
     - A side owes after the drop of any event it had begun, unless its own
       word 85 ended it.
     - ``malformed`` (early last flag, no skip counted)

   * - R25
     - 1.2. The scan restitch found a chain's end by walking back from the
       scan-out gate through any buffer. On release 1.1's tile, chain 1's
       last flop drove a repair buffer that fed both the scan-out gate and a
       functional gate, and the restitch moved that buffer's input to the
       new last flop, so a bank bit read another row's flop. eqcheck against
       the RTL gave not equivalent at ``result_flag``.
     - high
     - The walk passes only buffers whose output serves the scan path
       alone, and otherwise moves the pin on the scan path.
     - sign-off's equiv and gatesim checks on the final netlists of both
       levels
   * - R26
     - 1.2. The tile's SDC raised its minimum input delays to 30 ps and
       15 ps, but its sign-off configuration still asked for at most 0 ps,
       so the sdc check failed in both modes, in CI's early run too.
     - high
     - The configuration's port budgets take the same minimums, with the
       reason.
     - sign-off's sdc check, CI's early run of the tile
   * - R27
     - 1.2. The tile SDC said that every input comes from a register of the
       top, while ``scan_in`` and ``scan_en`` come from ports through
       buffers, and that each input is padded once for eight tiles, which
       holds only for the broadcast and fill nets. The plan still gave the
       scan order by location.
     - low
     - Comment and plan reworded.
     - reading
   * - R28
     - 1.3. The halo map registers no longer take ``write_merged``, the
       strobed write data merged with a read-back of the whole map, but the
       write data bit by bit under their own byte lane's strobe, and
       ``write_current`` gives 0 at the halo map's indices. A halo write
       that still took ``write_merged`` would clear every byte whose strobe
       is low (0x3FFF_FFFF, then 0 with strobes 1010, reads 0 rather than
       0x00FF_00FF). A write beat whose strobe is unknown now keeps the old
       bits in a four-state run, where it gave unknown bits before.
     - none
     - No fault. ``write_merged`` is still used only for CTRL, THRESHOLD,
       ROW_COUNT, the row-count check and the staging register. Only a
       master that hands over a write with ``axi_wstrb`` unknown sees the
       four-state difference.
     - ``make regs-proof``: equivalence of the register block against
       release 1.2's, registers paired by name and from a reset of both
       register resets, in both directions; ``make regs-proof-fails`` shows
       it failing on a copy that keeps the merged write; ``registers``
       (HALO_MAP 0 after writes over ones), ``reset_sweep``
   * - R29
     - 1.4. The trunk's estimate took each load on a branch of its own from
       the driver, so the charge of both loads did not pass the shared run.
       At the west hub it gave 40 ps at a crossing's input at SS where the
       routed layout reads 52.2 ps (60 ps limit), and 38 ps at tiles 5 and
       6 where try 6 of run record recovery-3 read 59 ps.
     - low
     - Each net is estimated as its Steiner tree, a shared run and then a
       branch to each load (41 ps there now). The plan gives the estimate
       beside the routed figures and the gap that the extraction's higher
       wire resistance leaves.
     - ``make clock-check-top`` measures every trunk pin at SS and FF
   * - R30
     - 1.4. Each tile pin took the nearest crossing with room left, tile by
       tile, so tiles 7 and 3 reached the far crossing of their channel only
       because tiles 5, 6 and 1, 2 were taken first. In the other order
       tiles 1 and 5 would go to crossings 129 um away, with 29 ps of skew
       between tiles and no check to stop it.
     - medium
     - The settings name the crossing of each tile (``tile_crossings``), and
       the clock tree stage stops when the pins' distances to their
       crossings differ by more than 1 um (``tile_crossing_spread``). The
       same layout results.
     - the clock tree stage's own stop, seen to fail with tile 7 on the
       south-west crossing (44.9 to 52.2 um); ``make clock-check-top``
   * - R31
     - 1.4. The top's hold repair also resized existing buffers into the
       delay cells: 158 in release 1.4 (121 input port buffers, 37 buffers
       of other repair), which ``make cell-count`` and ``make
       analysis-hold`` do not count as hold repair, since only inserted
       cells carry its name.
     - low
     - The plan and run record release-1.4 state it. The goal counts the
       cells that hold repair inserts (531 in the top); with the resized
       buffers it would be 689, and 2,713 over the block, under the 5,000.
     - ``make cell-count``
   * - R32
     - 1.5 grade. The top's west trunk hub drove both west crossings over
       87 um each, and ``tile_clock_sw/A`` read 58.5 ps at SS on
       sign-off's extraction, over the grade's 57 ps. ``clock-check-top``
       read 52.2 ps on the router's extraction, and sign-off's electrical
       check does not hold that pin to the clock-path limit.
     - high
     - The grade splits the hub: a second BUFx16f beside it, fed from the
       same net, drives the south-west crossing (``trunk_splits``, 51.7 ps
       there). The grade's clock check reads OpenROAD's extraction of the
       final layout.
     - ``make GRADE=1g25 clock-check-top``
   * - R33
     - 1.5 grade. Nothing checked that the grade keeps release 1.4's cells,
       places and wires, although the ECO stage may repair and route.
     - medium
     - Both grade configurations freeze release 1.4's routed ECO layout:
       logic, placement, pins and outline, and in the tile also the clock
       tree and every routing layer.
     - sign-off frozen check
   * - R34
     - 1.5 grade. The flavour swap took two of release 1.4's hold delay
       cells (HB4xp67, HB1xp67) to LVT, which the kit settings exclude, and
       took 5.9 ps off the hold of ``jet_ready`` to the jet FIFO.
     - low
     - A cell whose faster flavour the kit settings exclude keeps its own.
     - sign-off slack check (hold)
   * - R35
     - 1.5 grade. The grade's design descriptions named release 1.4's SDC.
     - low
     - They name the grade's.
     - sign-off sdc check
   * - R36
     - 1.5 grade. The grade's settings are read by every layout stage, so
       each stage of an existing release 1.4 build is redone once.
     - low
     - Kept: the stages of release 1.4 are rebuilt to byte-equal DEFs and
       LEFs (run record release-1.5).
     - ``make signoff``
   * - R37
     - 1.5 grade. ``make GRADE=1g25 place-tile`` and the like synthesized
       and placed the design anew, with SLVT allowed.
     - low
     - A grade's make has no rule for the stages that it takes from
       release 1.4, and stops with a message there.
     - ``make GRADE=1g25 place-tile`` fails
   * - R38
     - 1.5 grade. No check judged global-route overflow for the grade.
     - low
     - The frozen check holds the tile's wires; the top's ECO routes only
       the trunk split's three nets, and its detailed route ends clean.
     - sign-off frozen and routing checks
   * - R39
     - 1.5 grade. The LEF comparison read release 1.4 as the same checkout
       rebuilds it.
     - low
     - ``pins-against-base`` also checked the rebuilt LEFs against release
       1.4's SHA-256 sums. From release 1.6 the grade's base is the main
       design of the same checkout, so it compares the grade's LEFs with
       the base's, and ``make pins-against-release`` compares the main
       design's with release 1.4's hand-off.
     - ``make GRADE=1g25 pins-against-base``, ``make pins-against-release``
   * - R40
     - 1.6 spares. The next job's frozen table held ``layers = ["M1"]``,
       and the frozen check counts a via on both layers that it joins: a
       new V1 onto ``spare_core_1_1_nand0/Y`` (M1 only) or onto a spare
       flop's QN reads as a change of M1, so every fix that uses a spare
       fails.
     - high
     - No signal layer is listed; ``base_layers`` and ``placement`` hold
       the cells, and ``clock_tree`` the tree (plan, Spare cells).
     - plan, Metal-only ECOs; the next job's ``frozen`` check
   * - R41
     - 1.6 spares. The plan's recipe for taking a spare flop onto a chain
       left its scan enable on the tie: in shift the flop loads D and the
       chain breaks. The chain file's length also sets the flush bench's
       polarity, and a ``clk_cfg`` flop may join chain 3 alone.
     - medium
     - The recipe connects scan enable, joins a chain of the flop's own
       clock, updates the chain file and checks both links' hold at FF
       (worked by the review on tile chain 0: +6.2 and +30.7 ps).
     - plan, How a spare is held; the next job's ``scan-flush``
   * - R42
     - 1.6 spares. No spare flop is on ``clk_cfg``; the top has 375
       ``clk_cfg`` registers, and both earlier fixes of the register block
       (run records eco-1, eco-2) were on that clock.
     - medium
     - None in the layout: a ``clk_cfg`` flop in each east group put a
       ``clk_core`` buffer at 65.3 ps at SS, and one in every group of the
       strips and centre grew the top to 3,939 um2 (run record spares-1). A
       fix takes an east group's flop onto the nearest ``clk_cfg`` leaf
       (5 to 28 um) by metal and checks it in its own sign-off. Listed as
       open.
     - plan, How a spare is held
   * - R43
     - 1.6 spares. The reach covered only the spare's own output wire. An
       x1 RVT register reaches 46.8 um by the same rule, and a 41 um tap
       adds 56.5 ps to the tapped register's clock-to-output, more than the
       top's setup slack.
     - medium
     - The plan states the input side and the tap's cost; taps over about
       20 um start with the group's BUFx4 and are timed in the fix's own
       sign-off. The pitch stays 54 um.
     - plan, Reach and pitch
   * - R44
     - 1.6 spares. Seven of the top's 20 groups (the five in the south band,
       ``east_0_0``, ``west_0_0``) are the nearest group of two registers or
       fewer, while the feeders' 2,741 registers have five groups.
     - medium
     - None: the pattern covers the standard-cell area by the plan's rule,
       and the tries without the band's groups (more groups in the strips)
       lost 180 ps at the clock tree stage and ended at +4.5 ps (run
       record spares-1). Kept as the plan's choice.
     - run record spares-1
   * - R45
     - 1.6 spares. The spare check passed planted layouts: a flop's clock
       on a ``clk_cfg`` leaf, on a data buffer or behind a clock gate,
       inputs on the TIEHI, a register 89.3 um from every group, and a group
       moved into a channel with the list edited alike.
     - medium
     - The check traces each flop's clock to ``clk_core`` through buffers
       alone, requires the TIELO, and holds registers to 50 um at the top
       but the reset tree's (90 um). It still holds the layout to the list
       that placement wrote, and does not recompute the areas: listed as
       open.
     - ``make check-spares check-spares-top spares-tile spares-top``,
       ``check-spares-fails``
   * - R46
     - 1.6 spares. The plan put every cell's wiring below V1, but the flops,
       clock gates, XOR2 and XNOR2 have V1 and M2 inside them, the scan
       flop's data pins reach M2, and the rails run on M2 too.
     - low
     - The plan's base layers name them.
     - plan, Metal-only ECOs
   * - R47
     - 1.6 spares. The delay-only reach read 108 um; the script gives 118 um.
     - low
     - Corrected.
     - ``scripts/spare_reach.py``
   * - R48
     - 1.6 spares. The frozen table left out ``clock_tree`` for a wrong
       reason: the spare flops are sinks of the tree already.
     - low
     - ``clock_tree`` is kept.
     - plan, Metal-only ECOs
   * - R49
     - 1.6 spares. The clock repeater log printed slews 10^12 times too
       large.
     - low
     - The log prints the timer's ps.
     - 9_cts log of the top
   * - R50
     - 1.6 spares. The budget gave no figure for the tree's growth, the
       flat skew or power.
     - low
     - The plan gives the tree and skew, and the release record the power.
     - plan, Budget; run record release-1.6

   * - R51
     - 1.7 ECO. With only the RTL patch applied, the copy's model never set
       trailer bit 62: the patched ``dense`` run failed at jet word 96
       (``c000000000000060`` against ``8000000000000060``), and no case
       held a trailer with the bit set by a seed sum alone, a ring sum
       alone, or cleared after a core reset.
     - high
     - Model, case and bench patches in ``eco/``: bit 62 of every trailer
       against the model and against the jet words since the last
       trailer, jet words' bit 62 at 0, and a ``saturation`` run with those
       cases, a core reset between a saturated jet and its trailer and
       long ``jet_ready`` low stretches.
     - ``+test=saturation`` and every run of the patched bench
       (``make bench-eco``; sign-off's bench and gatesim of
       ``pyramid_fjf_eco``)
   * - R52
     - 1.7 ECO. The grade's ECO configuration named a design file that did
       not exist, so its sign-off run stopped.
     - medium
     - ``designs/pyramid_fjf_1g25_eco.json``, the grade's patched copy
       with its clocks and SDC.
     - ``make signoff-1g25`` (``signoff-run-eco``)
   * - R53
     - 1.7 ECO. The grade's ECO configuration repeated the main design's
       power goal of 67.0 mW, which the grade at 1.25 GHz exceeds (70.94
       mW in release 1.5).
     - medium
     - The grade's goals come from its limits file alone.
     - goals of ``pyramid_fjf_1g25_eco``
   * - R54
     - 1.7 ECO. Chain 2 grows from 1504 to 1505 flops, so its ``scan_out``
       inverts against release 1.6: release 1.6's chain file on the ECO
       netlist fails the flush on chain 2 (36 wrong bits). The integration
       notes gave no word of it and chain lengths of release 1.4.
     - medium
     - Integration notes: chain lengths of release 1.6 and 1.7, and the
       release 1.7 section names the change; the hand-off chain file is
       the ECO's.
     - ``scan-flush-eco``; integration notes, Scan
   * - R55
     - 1.7 ECO. The grade's keep-out fault planted into the main design's
       ECO layout.
     - low
     - It plants into the grade's.
     - faults of ``pyramid_fjf_1g25_eco``
   * - R56
     - 1.7 ECO. The wire check allowed ECO wire and patches on M1, which no
       frozen layer holds, so a jog over a cell's own M1 would pass.
     - low
     - ``eco-wires`` fails on any ECO wire or patch on M1; only vias may
       leave it.
     - ``eco-checks-fail`` (a planted M1 jog)
   * - R57
     - 1.7 ECO. The plan's hold figure, a recipe comment and the tap rule:
       the taps stand 23 to 26 um from the group, over Reach and pitch's
       20 um, without a BUFx4.
     - low
     - Figures and comment corrected. The plan gives the taps' cost: 4.5
       to 11.0 ps on the tapped drivers, 198 ps of setup left on the worst
       path through them.
     - plan, Trailer flag by metal-only ECO
   * - R58
     - 1.7 ECO. The group's TIEHI, unwired in release 1.6, is written into
       the netlist without pins; wired to the flag's AO22 it counted as a
       cell added, against the goal of none.
     - high
     - The AO22 takes the flag on both of its second inputs; the TIEHI stays
       unwired.
     - sign-off goals of ``pyramid_fjf_eco`` (``cells_added`` 0)
   * - R59
     - 1.7 ECO. The proof of the ECO netlist against the patched RTL ended
       undecided after about five minutes with the intermediate netlists of
       either synthesis.
     - high
     - The proof runs without them.
     - ``eq-final-eco`` (EQUIVALENT), ``eq-eco-fails``
   * - R60
     - 1.7 ECO. On the grade's layout, whose wires equal the main design's,
       the router took 6 of the 17 nets of the change elsewhere, so the two
       bins do not share their metal masks from V1 up.
     - medium
     - Not fixed. Routed without timing, 16 of the 17 nets agreed, and the
       scan-enable net still differed by one via beside cells of the other
       flavour, at a cost of 3.5 ps (grade) and 3.8 ps (main design) of
       setup at SS. The change keeps the router's timing-driven routes, and
       each bin has its own masks for those 6 nets.
     - ``eco-masks`` in ``make signoff-1g25``; run record release-1.7

Status
------

Every bench run named above passes at 96 entries against the model, on the
RTL and on both netlists of each level from random start states (the
sign-off command's bench and gatesim checks at commit ``7e5424f``, release
1.0), so R1 to
R8 and R12 to R15 are closed by test. The assertions behind them (read
before capture, FIFO never written when full, intake never overwritten, one
fill bus a tile) held in those runs. R12 is closed only for the drifts that
come back in step. A drift of four events, which the ``malformed`` run now
makes, pairs the wrong events without any sign at the ports, and it stood
in release 1.0's pending list. R17 is covered by the port checks of every run, and
R18 by the window trials of ``reset_sweep`` (commit ``45e157f``).

R19 to R24 are fixed in the specification of release 1.1 and covered by the
runs of the patched bench that the rows name. Those runs pass against the
patched model on the patched RTL and on both netlists of the ECO (the
sign-off command's bench, 16 of 16, and gatesim, 24 of 24, in the whole
sign-off run of ``pyramid_fjf_eco``, run record eco-2), so the rows are
closed by test for release 1.1. The unseen drifts that R19 and R20 leave
are listed in the interface note. R12 is closed for the design of release
1.1 in the same runs, for the drifts that lost start flags make: the
patched ``malformed`` run checks the sign against the model for the drift
of four events and for drifts on both sides. Release 1.0 keeps R12 open
in its pending list (``signoff/pending`` at its commit). Release 1.2 carries
1.1's design, so R12 is closed for it.

R25 to R27 are fixed for release 1.2. The restitch of R25 leaves the
final netlists of both levels equivalent to the RTL and passing every bench
run (sign-off's equiv and gatesim checks, run record release-1.2), and the
scan flush passes through all 20 chains. The review of 1.2 also worked the
following and found them sound: every user of SRAM read data takes it only
in the cycle after a read, with assertions that check it, no read and write
of one row meet on one edge, and every enable is 0 after reset, so a gated
port that holds its data changes nothing used; the SRAMs are clocked in
shift as in release 1.1, since their enables follow the shifting flops;
the gates' enables meet setup and hold at the top; and the tile's timing
view reads the hold at every input group of all eight copies 0.7 to 7.8 ps
more pessimistically than flat timing, so the top's sign-off through the
view covers the tile's budget.

R29 to R31 hold for release 1.4 and the flow after it: the layout of the
fixed flow is byte-equal to the release's, whose clock checks passed at
every pin, mode and corner (run record release-1.4). The review also found
no fault in the cases that it worked: the balance of the tiles against the
top's registers and of ``clk_cfg`` against ``clk_core``, hold across the
tile boundary at FF, the stall path, the OCV on the trunk, the slews, the
trunk buffers' places and the delay loop's stop, and the delay cells' DRC
markers in the sampled windows. It did not time shift mode flat or look at
crosstalk on the trunk.

The review of the spare cells found sound: both far corners of the tile
(a flop and three gates 18 um from a group, the spare flop driving 20 um in
92 ps against the 222 ps quarter period), the feeders (at most 41.4 um from
a group), the compactor (40.2 um) and the stall flop (20.0 um), the
channels' reset flops (67.9 to 88.1 um, reached by the group's AND2, OR2,
inverter and BUFx4), no group in a channel or within 17.5 um of a trunk
buffer, no spare in the keep-out, every spare flop on a leaf of
``clk_core`` without a clock gate (36.6 ps at SS at worst), the spares
FIXED and unchanged from placement to the final layout, every tile register
on a chain and no spare on one, the budget's arithmetic, and the reach of
the NAND2x1 recomputed from its table. It did not run a routed ECO, sign-off
or a power analysis. R42, R44 and the part of R45 that recomputes the areas
stay open. The fixed rows hold for release 1.6: its release runs passed at both
levels and for its grade, and ``spares-tile spares-top`` passed on the
final layouts (run record release-1.6).

The review of the release 1.7 ECO found sound: the gate recipe against the
patched RTL in a unit bench of the compactor and the eight spares over
three seeds (about 14,600 cycles and 490 trailers each, every case of the
interface note, the flag equal every cycle, two planted faults caught);
nothing sets or clears the flag while the write enable is low; the taps'
nets (the FIFO's write port and ``core_reset_n`` through one inverter); the
scan link's nets, the flush through all 20 chains, and hold at FF on both
new links (37.5 and 25.4 ps against the 4 ps margin); setup at SS (152.9
ps) and hold at FF (6.9 ps, the design's worst being 6.1 ps) on the new
paths in both modes; the taps' added delay (4.5 to 11.0 ps, at least 198 ps
left); the frozen table against the change (sign-off's frozen check at 0
changes, the wire check's cells, pins, supply and other nets unchanged);
and the stage on the grade's layout. It did not run a whole sign-off, flat
timing, the clock checks or the decks; those ran in ``make signoff`` and
``make signoff-1g25`` (run record release-1.7). R51 to R59 hold for release
1.7 there: the patched bench and gatesim passed in the ECO's sign-off runs,
both ECO configurations passed with their goals (0 cells added, 17 nets),
``eq-final-eco`` and ``eq-eco-fails`` passed at both levels, and
``eco-checks-fail`` saw the M1 jog. R60 stays open.

R32 to R39 hold for the 1.25 GHz grade of release 1.5: its clock checks
read OpenROAD's extraction and passed at every pin, mode and corner at 57
ps, its sign-off frozen check passed at both levels, and release 1.4's LEFs
were rebuilt to their recorded sums (run record release-1.5). The review
also found sound the grade's budgets and slew limit, the flat stall and
broadcast paths on sign-off's parasitics, power, drop, SLVT share and the
layout's VT layers over the whole top. It did not time shift mode flat or
look at crosstalk.

R28 holds for release 1.3. The register block was proved equal to release
1.2's (run record recovery-2; since release 1.4 the proof runs as ``make
regs-proof``, outside CI, and ``make regs-proof-fails`` sees it reject the
merged write), and the locked bench's ``registers``,
``reset_cfg``, ``reset_both`` and ``reset_sweep`` runs passed on the changed
RTL before it was built. The sign-off bench and gatesim checks of release
1.3 cover it as they cover the rest (run record release-1.3).

The layout rows were closed on the routed layouts of the RTL freeze (run
records route-96 and top-signoff-1) and hold on those of release 1.0 (run
record release-1.0):

- R9. The floorplan check runs in CI on both placed levels. The outline
  computed at 53% from the measured areas at the RTL freeze is 358.56 x
  287.28 um, now fixed in the top's settings.
- R10. Sign-off's grid and ir checks pass at both levels: 0.64% of drop on
  VDD in the tile (limit 1.0%) and 1.17% on VDD and 1.62% on VSS in the top
  (limit 2.0%), after the top's M8 and M9 mesh went from a 30 um to a 10 um
  pitch.
- R11. The tile's sign-off clocks check and ``clock-check-tile`` pass.
  ``flat-timing-top`` times the stall path through every tile copy to its
  clock gates with the tile's own clock tree: the worst stall setup is
  +149.7 ps at SS and the worst stall hold +106.5 ps at FF (release-1.0).
- R16. The top's power check counts each tile copy at the 10.36 mW of the
  tile's own run, and its ir check uses that load (1.17% and 1.62%).

Worked and found sound
----------------------

The first review also worked the following and found them sound: bit widths
(sums in 13 bits, list row 147 of 192 bits, ring row 56 of 64, jet fields 39
of 64 beside the event number), the list path of four cycles against five,
ring-sum reads and writes in different cycles, the event count of
``4 x ENTRIES`` plus about 34, the tile size, pin counts against edge
lengths, horizontal channel capacity, the stall path at about 570 ps at SS,
and the port budgets.
