ECO 1: release 1.1 on the routed top of release 1.0
====================================================

The change of release 1.1 (interface note, "Sides out of step") was brought
into the routed top of release 1.0 by the ECO stage (``make final-eco``),
from the frozen build that ``make signoff`` had just rebuilt and passed on
this machine, with the patches in ``eco/`` and the stage script as
committed with this record. The sign-off of the ECO is not yet passing.

Patch before the layout
-----------------------

``make eco-size`` compares the synthesized netlists of 1.0 and of the
patched copy sink by sink, and copies the changed cones into the routed
netlist of 1.0::

    new registers 68
    changed sinks 86
    gates copied 456
    nets reused 0
    ports joined 18
    cells added 558
    cells removed 0

Synthesis of the patched copy gave 16,299 cells (15,936 for 1.0). Every
changed sink is a new register or an output port (16 bits of
``axi_rdata``, ``axi_rresp[1]`` and ``axi_bresp[1]``), so no register of
1.0 changed its next-state logic.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - after the ECO stage
   * - cells added (fill aside, repair included)
     - 967
   * - cells of 1.0 removed
     - 2 (``rebuffer11462``, ``rebuffer7293``)
   * - cells of 1.0 moved or resized
     - 0
   * - setup at SS, flow's extraction
     - -91.3 ps (TNS -433.3 ps)
   * - hold at FF
     - +13.6 ps
   * - scan chains 0 to 3
     - 1,497, 1,489, 1,520 and 375 flops (1,486, 1,486, 1,486, 355 in 1.0)

The own checks pass on this layout: ``scan-flush-eco`` (all 20 chains),
``keepout-eco``, ``slvt-share-eco`` (0 SLVT of 30,424 top cells),
``clock-check-eco`` (skew 54.1 to 59.2 ps against 100 ps),
``flat-timing-eco`` (clk_core skew 74.2 ps at SS and 38.5 ps at FF over
28,226 flops, every stall and broadcast path met), and the four-state
checks of the patched RTL, its synthesis and the ECO netlist. The flat
timing check judges the stall and broadcast paths, not the new logic.
Sign-off's equivalence check proves the ECO netlist equal to the
resynthesized patched RTL (equiv 6 of 6).

Faults found and fixed
----------------------

- A first run hung new registers on the clock leaf of the nearest old
  register without noticing that the leaf lay behind a clock gate. Sign-off's
  equivalence check then found ``u_feeders.drift``, ``out_of_step``,
  ``reference_due`` and ``owes_last`` different from the RTL. The stage now
  follows each leaf back to the port and takes only ungated leaves.
- The router's netlist update replaced the port buffers that took new logic
  with buffers of its own. The stage puts the frozen buffers back, with their
  names and places, and the trial change then kept every cell of 1.0.
- An ECO that rebuilt the read multiplexer of ``axi_rdata`` added three gate
  levels to the tightest path of 1.0 (list window error to read data). The
  1.1 read data and response flags therefore have registers of their own,
  joined at the ports.

What fails
----------

Setup misses by up to 91.3 ps at SS. The worst path runs from the
registered register reset (``u_reset.cfg_reset_n``) through the old reset
buffer tree to the new count-restart marks of the feeder queues
(``u_feeders.u_side_a.u_queue.before_clear``), across the die; the next
ones (down to -39.2 ps) run from the list window's error and done flags to
the new read-data registers ``u_regs.step_rdata``. The new cells gather at
the east edge of the feeders' region, which is full, and the legalizer moved
328 of them over 12 rows (up to 142 um). Earlier runs of the same change
with other placement rules read -99 to -598 ps. Next work: a count-restart
rule that does not need the register reset in the feeders (registered skip
pulses at both ends, with the rule in the specification), placement of each
cone inside the unit region of the register that it feeds, and a setup
margin for the read-data registers.

Sign-off of the ECO
-------------------

``signoff run signoff/pyramid_fjf_eco.toml`` on this layout, with
``--only`` for the logic and timing checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv, rtl
     - 6 of 6 each: 4,881 registers, 108 outputs and 2,772 macro inputs
       proved equal to the resynthesized patched RTL and to the RTL
   * - gatesim
     - 24 of 24 (every run on both netlists, from three random starts and
       all ones)
   * - electrical
     - 13 of 13
   * - slack
     - 35 of 36: setup -89.1 ps at SS, 18 of 12,505 endpoints; hold
       +12.2 ps at FF
   * - clocks
     - 14 of 16: clock slew 61.8 ps at TT against 60 ps on 3 pins of new
       feeder flops
   * - frozen
     - pins, pin order and outline unchanged; placement: 2 removed
       (``rebuffer11462``, ``rebuffer7293``), none moved or resized
   * - figures
     - cells added 967, removed 2, moved 0, resized 0, nets routed again
       2,437

A whole run of the configuration then ended with 26 checks passed, among
them drc (3 of 3, on the sampled windows), lvs, routing, power, ir (within
the 2.0% limit), mutants (2 of 2, on the patched copy), coverage and levels,
and with frozen, slack, clocks, goals and record failed, each as above and
listed in ``signoff/pending``::

    SIGNOFF FAIL pyramid_fjf_eco (not signed off): 26 passed; failed: frozen,
    slack, clocks, goals, record; not applicable: antenna, rebuilt, faults

The goals of the configuration were set from ``make eco-size`` (558 cells,
542 touched nets) when the configuration was written after this run:
cells added at most 1,116, none removed, moved or resized, and at most
2,168 nets routed again. The removed cells and the rerouted nets miss them.

A first version of the netlist script reused nets of the routed netlist that
4,096 random patterns found equal, and sign-off's equivalence check found
``u_feeders.drift`` different from the RTL for an input that the patterns
never drew. The cones are now copied whole, and the netlist update keeps
only what its own solver proves equal.

The bench of the patched copy first read the frozen cases, since it took
its case folder as ``tests/cases``. It now takes ``+cases``, and the
sign-off bench check of ``pyramid_fjf_eco`` passes 16 of 16
(``bench_event_cycles`` 399, ``bench_nostall_event_cycles`` 324), with
coverage 3 of 3.
