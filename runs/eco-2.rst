ECO 2: release 1.1 signed off on the routed top of release 1.0
=================================================================

The change of release 1.1 was brought again into the routed top of release
1.0 (``make final-eco``), from the frozen build of this machine, after the
changes below to the patched RTL and to the ECO stage. The layout is that of
commit ``55e51df`` (the ECO stage has not changed since ``fd0eb02``). Its
whole sign-off run passed, and its figures are recorded in
``runs/signoff.csv``::

    signoff run signoff/pyramid_fjf_eco.toml --record
    SIGNOFF PASS pyramid_fjf_eco: 30 passed; not applicable: antenna, rebuilt,
    faults, record

The run took 20 min 50 s. Record is not applicable in a recording run; the
runs after it compare against these rows.

What changed since eco-1
------------------------

The paths that missed in eco-1 were read one by one, and each fix below
answers one of them.

- Register reset to the feeders (-91.3 ps). The feeders now take the
  register reset through a ``clk_core`` register of their own
  (``u_feeders.counts_live``), whose data input the stage takes from the
  root of the frozen reset tree. The queues write each entry's count-restart
  mark one edge after the push, and the head's mark is completed from the
  last push and ``counts_live``. The sign pulse leaves the feeders masked by
  ``counts_live``. Skips and pairings are judged by the register reset of
  their own cycle, as before: the patched bench passes all its runs against
  the unchanged model.
- Tower valid to the marks (-25.9 ps). The marks are written from the
  registered push, so the port no longer reaches them.
- Run setting to DRIFT (-29.3 ps). A pairing that takes DRIFT as in step
  now sets a flag (``drift_cleared``), and DRIFT reads 0 while it is up, so
  one gate stands between the pairing and each register.
- Window flags to the 1.1 read data (-39.2 ps). The 1.1 read-data and
  response registers follow the address while no response is offered and
  hold from the edge that offers one, so the sequencer's window flags no
  longer reach them.
- Placement. eco-1 placed each new register next to an old one of a similar
  name, and the legalizer, which keeps cells of no group out of a unit
  region, moved 328 cells up to 142 um. Each new cell now has a home region:
  that of the registers it drives, or else that of the registers that feed
  it. It moves to the mean place of its pins inside that region and joins
  the region's group.
- Repair before routing. The new logic is sized and buffered on estimated
  wires before it is routed (the tools' hook), so that routing starts from
  a netlist that can meet timing.
- Clock leaves. New registers take the leaf of the nearest old register,
  eight at most on a leaf, and a leaf that takes four or more gets a copy
  of its buffer on the same parent net next to them (8 copies).
- Removed buffers. The netlist update dropped ``rebuffer11462`` in front of
  a port buffer. The stage puts it back with its name and place, between
  its input and the new join gate.

Tries on the way
----------------

Each try below is a run of ``make final-eco`` (about 30 s to 1 min each)
on the changed RTL, read at the stage's own timing:

.. list-table::
   :header-rows: 1

   * - try
     - setup at SS (flow)
     - what the worst path showed
   * - new cells at the mean place of all their pins, joining the region in
       which they stand; every new input on a frozen buffer tree moved to
       the tree's root
     - -672.9 ps
     - the 1.1 read multiplexer stood in the middle of the die, between
       DRIFT in the west and the read data in the east, behind weak drivers
   * - home region by the registers that a cell drives through new logic
     - -870.2 ps
     - new loads on the head pointer's buffer tree, moved there by the root
       rule, slowed frozen cells that repair may not size
   * - only new registers' data inputs move to a tree's root
     - -394.1 ps
     - the drift logic still counted pins across the die and stood far from
       the queue heads that feed it
   * - only pins inside the home region count
     - -448.6 ps
     - the skip logic went east with the 32 bits of the skip counts, away
       from the queue heads that feed it
   * - home region by the registers that feed a cell
     - -386.0 ps
     - the skip pulses crossed the die on unsized buffers, which repair on
       routed wires did not mend
   * - repair before routing
     - -110.5 ps
     - a gate that feeds ``u_regs.out_of_step_pulse`` through an inverter
       stood in the west
   * - home region first by the registers that a gate drives directly
     - -515.9 ps
     - the repair before routing was taken back, since it cost hold slack
   * - registers driven through new cells of one load; the repair before
       routing prices area higher, closes near misses and then pads hold
     - +5.9 ps
     - sign-off: clock slew 60.1 ps at TT (at most 60) on the skip counts'
       registers, eight on a leaf
   * - copies of crowded clock leaves
     - +8.0 ps
     - the layout of this record

Patch and layout
----------------

``make eco-size``::

    new registers 74
    changed sinks 92
    gates copied 453
    nets reused 0
    ports joined 18
    cells added 561
    cells removed 0
    nets touched 691

The goals of ``signoff/pyramid_fjf_eco.toml`` were set from these figures
before the sign-off runs of this layout: cells added at most 1,122, nets
routed again at most 2,764 (four for each touched net), none removed, moved
or resized. eco-size did not count touched nets before this record; the 542
of eco-1 was counted another way.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells of 1.0 removed, moved, resized
     - 0, 0, 0 (sign-off frozen 4 of 4, placement kept)
   * - cells added (sign-off)
     - 635, fill aside
   * - nets routed again (sign-off)
     - 1,310
   * - new cells legalized over 12 rows
     - 55, the farthest by 94.9 um (eco-1: 328, 142.2 um)
   * - flow timing after placement and repair
     - setup +3.2 ps at SS, hold +12.4 ps at FF
   * - flow timing after the stage
     - setup +8.0 ps at SS, hold +12.4 ps at FF
   * - design area
     - 54,376 um2 (54,299 in 1.0)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 36 of 36: setup +25.2 ps at SS, hold +11.2 ps at FF (+32.8 ps at SS)
   * - clocks
     - 16 of 16: clock slew 44.4 ps at TT (at most 60), skew 49.0 ps,
       port skew 10.6 ps
   * - equiv, rtl
     - 6 of 6 each, against the resynthesized patched RTL and the RTL
   * - bench, coverage, gatesim
     - 16 of 16 (``bench_event_cycles`` 399), 3 of 3, 24 of 24
   * - mutants
     - 2 of 2 on the patched copy. Its survivors are those of the frozen
       RTL: seed-sum row 93's gate clock inverted (open in 1.0), the events
       counter's carry (answered by ``make mutant-answers``) and tile 6's
       ``l3_valid`` stuck at 1 (answered likewise)
   * - drc
     - 3 of 3, 0 violations on 209 of the die's 1,044 windows
   * - lvs, routing, grid, ir
     - pass; IR drop 1.17% VDD, 1.62% VSS (at most 2.0%)
   * - power
     - 124.54 mW (124.35 in 1.0)
   * - frozen, goals
     - 4 of 4, 8 of 8

Own checks on this layout (``make eco-checks``, 1 min 2 s): clock skew 59.0
ps at SS and 54.3 ps at FF over 4,894 registers (limit 100 ps); scan flush
of all 20 chains (1,506, 1,486, 1,520 and 375 flops at the top's four);
keep-out clear; SLVT 0 of 30,094 top cells; four-state checks of the patched
RTL, its synthesis and the ECO netlist; flat timing of all eight copies
with ``clk_core`` skew 73.9 ps at SS and 38.3 ps at FF over 28,232 flops,
every stall and broadcast path met.

Views
-----

``make views`` wrote the top's views from this layout and ``make
read-views`` read them back: the abstract and the SS, TT and FF Liberty
read cleanly with 349 pins, the keep-out is clear, the block placed in an
empty die, and every budgeted port met setup and hold at SS and FF. The
smallest slacks were 44.9 ps of setup at SS on ``jet_ready`` and 42.6 ps of
hold at FF on ``tower_b_data[1]``. Mean insertion delays at the registers:
``clk_core`` 353.8, 270.2 and 223.2 ps, ``clk_cfg`` 343.9, 253.2 and 201.0
ps at SS, TT and FF.
