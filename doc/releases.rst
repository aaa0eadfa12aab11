Pyramid-FJF releases
====================

Each release of Pyramid-FJF is a commit from which ``make signoff`` (``make
signoff-1g25`` for the 1.25 GHz grade) rebuilds both levels to GDS and
judges them. The README lists the commits and says how to rebuild each
release. Here we keep what each release changed and what its release runs
gave, newest first. The full results, the hand-off files and their SHA-256
sums are in each release's run record.

Release 1.7: trailer flag by metal-only ECO
-------------------------------------------

Release 1.7 sets trailer bit 62 when any jet word of the event has a
saturated seed or ring sum (interface note, Saturated jet flag), for the
chip's trigger. It is a metal-only ECO on release 1.6's routed top (plan,
Trailer flag by metal-only ECO); the tile and release 1.6's top are
unchanged and signed off in the same runs.

- The RTL, model, case and testbench changes are patches in ``eco/``,
  applied to a copy, since those files stay locked. The patched bench checks
  bit 62 of every trailer in every run, and its ``saturation`` run covers a
  flag set by a seed sum alone, a ring sum alone and the last jet, cleared
  after a core reset, under long backpressure.
- The flag takes eight cells of one spare group beside the jet FIFO
  (``spare_east_0_2``): a scan flop, OR2, two AO22, two NAND2, AND2 and
  BUFx4, taking the FIFO's write port and the core reset. The stage maps a
  written recipe onto the nearest free group, cuts and joins nine nets,
  adds eight, links the flop into chain 2 (now 1505 flops) and routes only
  those 17 nets; no cell is added, moved or resized, and every other wire
  stays. The ECO's netlist is proved equal to the patched RTL.
- The hand-off SPEFs of both levels are now OpenROAD's extraction, as
  sign-off's, one file for each corner.
- Figures, against release 1.6 (run record release-1.7): setup at the top
  +41.0 ps (release 1.6: +39.2 ps), hold +6.1 ps unchanged, new paths +152.9 ps setup and +6.9 ps
  hold, flat figures within 0.5 ps, power 65.28 mW unchanged; the grade's ECO
  setup +15.1 ps (+13.7 ps) and 72.04 mW.
- Open: the two bins differ in 6 of the change's 17 nets (review row R60),
  and R42, R44 and part of R45 stay open from release 1.6.

Release 1.6: spare cells
------------------------

Release 1.6 is release 1.4's design laid out again with groups of spare
cells for metal-only ECOs, and the block's main design from now on. The
function, RTL, outline, keep-out, pins and every target of release 1.4
stay (plan, Spare cells; run record spares-1).

- Each group holds 17 cells (two scan flops, NAND2, NOR2, AND2, OR2, XOR2,
  XNOR2, AO22, inverters, a BUFx4, and a TIELO and a TIEHI cell), all LVT,
  chosen from the block's own late fixes. The groups stand on a regular
  pattern found by query from the floorplan: 16 in the tile (4 x 4), so
  that each of the eight copies carries its own, and 20 in the top's west
  and east strips, south band and centre, none in the channels. A spare's
  output drives 54 um within a quarter of the ``clk_core`` period at SS,
  and every register is within 20 um of a whole group in the tile and 47
  um at the top, but the reset tree's flops in the channels (88 um).
- The spares are placed FIXED before global placement, every input on the
  group's TIELO cell, every output open, the flops' clocks on ``clk_core``
  so that the tree builder balances them, and they are on no scan chain.
  Repair, the tree builder and fill leave them as they are. They take
  34.8 um2 in the tile (1.09%) and 43.5 um2 at the top (1.12%), and the
  cell area goals grow by that: 3,214.8 and 3,893.5 um2.
- ``make check-spares check-spares-top`` (CI) and ``spares-tile
  spares-top`` (``make signoff``) hold the placed and final layouts to the
  plan, and ``check-spares-fails`` sees the check reject a removed spare
  and an open input. ``make views`` writes the list of spares for the ECO
  team (``build/handoff/LEVEL/LEVEL.spares.csv``, integration notes).
- Carried from release 1.5's review: the routed repair, the final report,
  the clock checks and flat timing read OpenROAD's extraction, which
  sign-off's timing follows within 2.2 ps (``scripts/slack_compare.py``).
  The router's own extraction read the tile's setup 8.1 ps low. Flat
  timing also times ``shift`` mode across the tiles' boundaries. The top's
  south-west trunk crossing has the hub of its own that the grade had,
  since its input read 60.6 ps at SS, over 60 ps. Two clock repeaters mend
  the ``clk_cfg`` tree's long branches, and the routed repair holds the
  port buffers' sizes.
- The 1.25 GHz grade is now built on the main design of the same checkout
  (``make signoff-1g25``), spares kept as they are.

Release 1.6 is commit ``cef64a0``. From a clean checkout of it, ``make
signoff`` rebuilt both levels to GDS in 36 minutes and gave ``SIGNOFF
PASS`` for ``fjf_tile`` and ``pyramid_fjf`` with every own check passing,
and ``signoff run --release`` then passed for the tile and, after it, for
the top. ``make signoff-1g25`` then built the grade on release 1.6 and
gave ``SIGNOFF PASS`` at both levels with every own check, and ``signoff
run --release`` passed for the grade's tile and top. Both hand-off LEFs
are byte-equal to release 1.4's, so an integrator who took 1.4's LEFs
needs no new ones. The GDS, netlists, timing views and parasitics are new.
Release 1.6 is signed off at both levels, and so is its grade. Run record
release-1.6 has the runs, a table against release 1.4, the grade's figures
and the hand-off files with their sums.

Open for release 1.6: a spare flop on ``clk_cfg`` (a fix in the register
block takes a ``clk_core`` spare onto a ``clk_cfg`` leaf by metal; review
row R42), seven of the top's groups serve two registers or fewer (R44),
the spare check holds the layout to the list that placement wrote and does
not recompute the areas (R45), the groups' reach covers the spare's own
output wire (R43), and as before power and drop are estimates, DRC ran on
sampled windows and crosstalk was not analysed.

Release 1.5: the 1.25 GHz grade
-------------------------------

Release 1.5 adds a speed grade of release 1.4, ``1g25``, for the chip's
faster bin: ``clk_core`` at 1.25 GHz (800 ps), ``clk_cfg`` at 1,600 ps, and
every port budget the same share of the period as in release 1.4. It drops
into the same slot. In release 1.5, release 1.4 stayed the block's main
design, and ``make signoff`` built and judged it to the same final DEFs and
LEFs. From release 1.6 the grade is built on release 1.6. This section
gives release 1.5's grade.

- The grade is release 1.4's layout with faster cells on the paths that miss
  800 ps: 276 of the tile's cells go to LVT, and 15 of the top's to LVT and
  125 to SLVT (0.53% of the top's cells). The kit's flavours differ only in
  their implant layers, so no pin, wire or cell size moves. The RTL, the
  floorplan and the tile's layout are release 1.4's, and sign-off's frozen
  check holds them (plan, Speed grade 1.25 GHz; run record grade-1g25).
- At the top, the tiles' clock trunk gains one buffer: its west hub drove
  both west crossings, and the south-west crossing's input read 58.5 ps at
  SS, over the grade's clock slew limit of 57 ps. A second buffer beside the
  hub now drives that crossing (51.7 ps). Its three nets are the only ones
  routed again, with a few neighbouring wires that the router moved.
- ``make GRADE=1g25 analysis-grade`` times release 1.4's layouts at the
  grade's constraints and sorts the misses by cause: 34 endpoints in the
  tile (worst -58.3 ps, ripple sums of RVT full adders) and 13 at the top
  (worst -24.0 ps, already all LVT). None needs a wire, a repeater or a
  clock change.
- The flavour is chosen so that each path keeps 10 ps both on the router's
  extraction and on OpenROAD's, which reads long nets as sign-off does. On
  the router's alone, one path at the top read +13.8 ps and failed
  sign-off by 8.1 ps. The grade's clock check reads OpenROAD's extraction
  too.
- ``make signoff-1g25`` builds the grade in ``build/1g25`` from a clean
  checkout, release 1.4 rebuilt beside it, and judges it as ``make
  signoff`` judges release 1.4: sign-off configurations
  ``signoff/fjf_tile_1g25.toml`` and ``signoff/pyramid_fjf_1g25.toml``,
  limits files of their own, every own check at the grade's limits, and
  both LEFs against release 1.4's.

Release 1.5 is commit ``3d5b8f2``. From a clean checkout of it, ``make
signoff`` rebuilt release 1.4 to the same final DEFs and LEFs and passed as
before, ``make signoff-1g25`` rebuilt the grade in 38 minutes and gave
``SIGNOFF PASS`` for ``fjf_tile_1g25`` and ``pyramid_fjf_1g25`` with every
own check passing, and ``signoff run --release`` then passed for the
grade's tile and, after it, its top. The grade is signed off at both levels
at every target of the grade. Its hand-off views and their sums are in run
record release-1.5.

.. list-table:: The grade against release 1.4, from the release run of run record release-1.5
   :header-rows: 1

   * - figure
     - limit of the grade
     - grade 1g25
     - release 1.4
   * - ``clk_core`` period
     - 800.0 ps
     - 800.0 ps
     - 888.9 ps
   * - setup, tile and top, SS
     - met
     - +21.0 ps, +15.7 ps
     - +45.9 ps, +46.0 ps
   * - hold, tile and top
     - met
     - +9.3 ps, +9.6 ps
     - +7.9 ps, +9.6 ps
   * - flat stall setup (SS), broadcast hold (FF)
     - met
     - +24.8 ps (tile 3), +43.7 ps (tile 5)
     - +111.8 ps, +43.8 ps
   * - ``clk_core`` skew over the hierarchy, SS and FF
     - 90 ps
     - 51.9 ps, 34.7 ps
     - 53.0 ps, 35.5 ps (limit 100)
   * - worst clock-pin slew, tile and top, SS
     - 57 ps
     - 43.8 ps, 55.3 ps (OpenROAD's extraction)
     - 44.6 ps, 55.3 ps (the router's; limit 60)
   * - SLVT share, top alone and with its tiles
     - 32%
     - 0.53%, 0.07%
     - 0%
   * - power on the reference workload (SRAMs at 2.2 mW)
     - 74.4 mW
     - 70.96 mW
     - 64.27 mW (2.0 mW, goal 67.0)
   * - static IR drop, tile and top
     - 1.0%, 2.0%
     - 0.27%, 1.37%
     - 0.25%, 1.23%
   * - cell area, tile and top
     - 3,339 and 4,043 um2
     - 3,177.9 and 3,798.3 um2
     - 3,177.9 and 3,798.0 um2 (goals 3,180 and 3,850)
   * - hold-repair cells, placement buffers
     - 5,000 and 6,000
     - 2,555 and 5,454
     - the same

Open for the grade: its flavour margin of 10 ps was chosen, not measured;
``flat-timing-top`` reads the router's extraction, so the flat stall and
broadcast paths on sign-off's parasitics (worst stall setup +31.3 ps) were
timed only by the review; shift mode was not timed flat and crosstalk was
not analysed, as for release 1.4; power and drop are estimates with 2.2 mW
SRAMs.

Release 1.4
-----------

Release 1.4 keeps release 1.3's function, outline, pins and tile, and
redesigns the top's clock distribution from its floorplan (plan, Clock
distribution; run record recovery-3, the third try at the top's area goal):

- The tiles' ``clk_core`` pins take the clock from a trunk of their own: a
  root above the port, a buffer in the channel below the centre, two hub
  buffers in the centre, one at each crossing of the channels and one
  beside each tile's pin, every path the same length. The tree builder now
  builds only the top's own registers, in 346 buffers and 12 levels where
  ``clk_core``'s tree had 466 in 14, and the tiles' registers lie within 5
  ps of each other. ``scripts/tile_clock_trunk.py`` gives the slew and
  arrival that the plan expects.
- The top's hold repair may use the kit's delay cells (HB1xp67 to HB4xp67),
  which give a hold chain's delay in less area than BUFx2 and BUFx4.
- ``make regs-proof`` runs review row R28's equivalence proof of the
  register block against release 1.2's, and ``make pins-against-release``
  compares the hand-off LEFs with an earlier release's. Both stay outside
  CI, and each has a target that sees it fail on a bad input.

Release 1.4 is commit ``92124ce``. From a clean checkout of it, ``make
signoff`` rebuilt both levels to GDS in 35 minutes and gave ``SIGNOFF PASS``
for ``fjf_tile`` and ``pyramid_fjf`` with every own check passing, and
``signoff run --release`` then passed for the tile and, after it, for the
top. Release 1.4 is signed off at both levels, the top for the first time
since release 1.1. The top's cells take 3,798.0 um2 (goal 3,850; 1.3:
3,905.3), with 68.7 um2 of clock tree (97.3) and 531 hold cells in 38.3 um2
(1,127 in 91.4). The block draws 64.27 mW on the reference workload (goal
67.0), setup is +46.0 ps and hold +9.6 ps at the top, ``clk_core`` skew
over the hierarchy is 53.0 ps at SS and 35.5 ps at FF (1.3: 87.3 and 46.7),
the worst clock pin slew at the top is 55.3 ps at SS, and the top's static
drop is 1.23% on VDD (1.39%). The tile is release 1.3's, rebuilt to the
same DEF and views, and both hand-off LEFs are byte-equal to 1.3's, so an
integrator who took 1.3's LEFs needs no new ones. The runs, a
before-and-after table against 1.3 and the views with their sizes and
SHA-256 sums are in run record release-1.4.

Release 1.3
-----------

Release 1.3 finishes release 1.2's recovery on the same function and
outline. Run record recovery-2 finds the causes and records fifteen tries:

- The halo map is written bit by bit under its byte strobes, so the write
  merge no longer carries the map across the die and back (review row R28,
  proved equal to 1.2's register block). The threshold, the row count, the
  list window's select and its staged data stand with the sequencer.
- Every SDC limits the clock-path slew to 60 ps, derived in the plan
  (Clock slew), and both trees meet it at every pin, corner and mode:
  ``make clock-check-tile clock-check-top`` measure every pin and fail over
  the limit or without it. At the top, clock buffers join their loads'
  region, the SRAM gates' buffers are balanced to the registers, and clock
  drivers are sized for the limit.
- The top mends hold on the routed extraction, in up to three ECO rounds,
  instead of at global route, where 1,084 of 1.2's 1,721 hold cells had
  been added for paths that did not need them.
- Both surviving mutants are answered: ``seed_row_clock_inverted`` by a
  proof that finishes, ``load_start_stall`` by a bank-load bench
  (``make mutant-open`` passes; testbench notes).
- The top's pins are frozen in ``flow/pyramid_fjf/pin_places.txt``. They
  moved in this release, as they had in 1.2 (integration notes, Pins).

Release 1.3 is commit ``be6ed31``. From a clean checkout of it, ``make
signoff`` rebuilt both levels to GDS in 32 minutes. The tile gave ``SIGNOFF
PASS``. The top passed every check but one goal and gave ``SIGNOFF OPEN``:
its cell area is 3,905.3 um2 against the goal of 3,850 (1.2: 3,962.2),
listed in ``tb/pending`` with what limits it, so ``make signoff`` ends
failed on that step alone. Every own check passed, and the views were
written and read back. The block draws 64.68 mW on the reference workload
(goal 67.0), the tile's cells take 3,177.9 um2 (goal 3,180), the block has
3,151 hold-repair cells (goal 5,000) and the top's placement repair adds
5,454 buffers (goal 6,000). Setup is +45.9 ps in the tile and +46.9 ps in
the top, hold +7.9 ps and +10.1 ps; the worst clock pin slew at SS is 44.6
ps in the tile and 55.0 ps in the top. No global route at either level ends
with an edge short of tracks. ``signoff run --release`` passed for the tile
and then, reading that tile run, failed for the top on the open goal alone,
so release 1.3 is not signed off at the top; its views are delivered from
that layout. The release's mutant check at the top left one survivor not met
before (the compactor's ring register), which a proof answers since commit
``67d106b``. The runs, a before-and-after table against 1.2 and the views
with their sizes and SHA-256 sums are in run record release-1.3.

Release 1.2
-----------

Release 1.2 is release 1.1's function implemented again from scratch, with
its power and area recovered. The RTL is 1.1's (the ECO's change rolled into
``rtl/``) plus clock gates in the SRAM wrappers, which the power analysis
named, and the testbench is 1.1's, locked and unchanged. Both levels were
built anew. Run record recovery-analysis finds the causes on 1.1's layouts,
and run record recovery-1 records the tries:

- Each SRAM port's clock is gated by its enable. The macros' clock pins drew
  69.6 of 1.1's 124.54 mW while the enables are active in 4% to 45% of the
  workload's cycles.
- The tile's inputs carry a hold budget taken from the top's earliest data
  (30 ps, 15 ps at ``scan_in``), so the top pads a short net once instead of
  each of eight tiles padding every input path.
- Each stage's setup and hold margin is derived from the measured gap
  between that stage's timing and the final layout's (plan, Repair margins)
  instead of a flat 10 ps and 15 ps.
- Scan chains are restitched by clock leaf once the tree is built.
- Global placement keeps no buffers of its own, and takes the excluded
  cells, which it had ignored.
- At the top each SRAM's clock gate stands beside its pin, and the nets
  between the ports and their buffers are held through repair.

Release 1.2 is commit ``d302e07``. From a clean checkout of it, ``make
signoff`` rebuilt both levels to GDS in 39 minutes. The tile gave ``SIGNOFF
PASS``. The top passed every check but one goal and gave ``SIGNOFF OPEN``:
its cell area is 3,962.2 um2 against the goal of 3,850 (1.1: 4,263.0),
listed in ``tb/pending`` after the tries of run record recovery-1, so
``make signoff`` ends failed on that step alone. Every own check passed,
and the views were written and read back. The block draws 64.03 mW on the
reference workload (1.1: 124.54 mW, goal 118.0), the tile's cells take
3,161.3 um2 (goal 3,180), the block has 3,489 hold-repair cells (1.1:
15,023, goal 5,000) and the top's placement repair adds 5,698 buffers (1.1:
11,755, goal 6,000). Setup is +79.5 ps in the tile and +37.9 ps in the top,
hold +12.2 ps and +7.1 ps. The run, a before-and-after table against 1.1,
the release runs and the views with their sizes and SHA-256 sums are in run
record release-1.2. ``signoff run --release`` passed for the tile and fails
for the top on the open goal, so release 1.2 is not signed off at the top;
its views are delivered from that layout.

Release 1.1
-----------

Release 1.1 is commit ``86c78a6``. It closes review row R12 for the chip:
it counts the events that each side skips after losing a start flag and
sets STATUS bit 2 when the sides are paired out of step, with DRIFT,
SKIPPED_A, SKIPPED_B and STEP_CLEAR (interface note, "Sides out of step",
and integration notes). It is a functional ECO on the routed top of
release 1.0. The frozen RTL, bench and scripts still rebuild 1.0. The
change is kept as patches in ``eco/``, which ``make`` applies to a copy
under ``build/eco/src``, and the ECO stage (``make final-eco``,
``flow/functional_eco.tcl``) brings only the changed logic into the routed
database of 1.0. Its sign-off configuration is
``signoff/pyramid_fjf_eco.toml``, with the same locked limits and a frozen
table that keeps pins, pin order, outline and placement. The tile does not
change. All of this stands at that commit; since release 1.2 the change is
part of ``rtl/`` and its patches, configuration and ECO layout are gone.

From a clean checkout of the release commit, ``make signoff`` rebuilt the
tile, the top of 1.0 and the ECO and gave ``SIGNOFF PASS`` for
``fjf_tile``, ``pyramid_fjf`` and ``pyramid_fjf_eco`` with every own check
passing, ``signoff run --release`` passed for the tile and the ECO, and
``make views`` wrote the hand-off views, the top's from the ECO's database,
which ``make read-views`` read back. The ECO changed no cell of 1.0 (none
removed, moved or resized), added 635 cells and routed 1,310 nets again,
within the goals set from the patch's size. Setup is +25.2 ps at SS and
hold +11.2 ps at FF. The run, its figures and the views with their sizes
and SHA-256 sums are in run record release-1.1; how the ECO was closed is
in run record eco-2. R12 is closed for the design of 1.1 by the patched
``malformed`` run; release 1.0 keeps it open, and the drifts that the sign
can't show are listed in the interface note. The two surviving mutants
listed under release 1.0 stay open.

Release 1.0
-----------

Release 1.0 is commit ``7e5424f``. From a clean checkout of it, ``make
signoff`` rebuilt both levels to GDS and gave ``SIGNOFF PASS`` for
``fjf_tile`` and ``pyramid_fjf`` with every own check passing, ``signoff run
--release`` then passed at both levels, and ``make views`` wrote the
hand-off views, which ``make read-views`` read back as the chip would. The
run, its figures and the list of views with their sizes and SHA-256 sums
are in run record release-1.0. The views come from ``make views`` on that
commit and are not committed.

Open at this release, each listed in ``signoff/pending`` at its commit as
the project's own item, which the sign-off command does not judge:

- Review row R12. The event tag has two bits, so link sides that drift four
  events apart pair the wrong events, and the jet stream and MALFORMED give
  no sign of it. The ``malformed`` run shows it (events 8 and 9 of 10 pair
  with side B's events four earlier). The links must keep the loss of start
  flags to the drifts that come back in step (interface note, Tower word).
- Two surviving mutants have neither a test that catches them nor a
  finished proof: seed-sum row 93's gate clock inverted, and the bank load's
  start without the stall. Both proofs end undecided (``make mutant-open``).
  The mutant bars are met without them.

The DRC deck runs on a random sample of windows of each layout (36 of the
tile's 64, 209 of the top's 1,044), not on the whole GDS. Power and IR drop
are estimates, since the SRAMs have typical-only views and an assumed 2 mW
each.
