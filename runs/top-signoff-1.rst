Top, first whole sign-off runs
==============================

Three whole runs of ``signoff run signoff/pyramid_fjf.toml`` on the routed
top, each on the tile whose own whole run had passed (``SIGNOFF PASS``, run
record route-96). Every tile copy counts with the 10.36 mW of the tile's
own run in power and IR drop.

First run
---------

On the layout of commit ``c404669`` (crosstalk cures off), four checks
failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 5055 crossings with no [[crossing]] entry: u_feeders.idle (clk_core) to u_regs.axi_rdata[0] (clk_cfg), ...
    FAIL  rtl          5 of 6 items passed
            fail registers: 120 of 4813 registers' next states differ from the RTL: u_feeders.u_side_a.s1_word[0], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.538 % (at most 2), 17.8 mV at u_output.u_ring1.u_macro (206.29, 171.12)
            fail drop/VSS: 2.8986 % (at most 2), 20.3 mV at u_output.u_jet_fifo.u_macro (320.11, 158.112)

- structure: the register map is word addressed and ignores address bits
  1:0, as the interface note says. They are listed as allowed unread
  inputs.
- crossings: ``clk_cfg`` is divided from ``clk_core`` outside the block with
  aligned edges, and the specification times the paths between them as
  synchronous. The configuration now names the two clocks as related.
- ir: the drop was worst in the centre slot (11 to 18 mV over the SRAMs and
  the sequencer) and at the jet FIFO in the east strip, and about 7 mV over
  the tiles. The M8 and M9 mesh had 1.6 um straps at a 30 um pitch, 12 pins
  a net. No signal routes above M7, so the mesh went to a 10 um pitch
  (35 pins a net).
- rtl: the equivalence check proved the placed top equal to the RTL with
  registers unpaired, so the difference lay in the pairing. The flagged
  bits are those of the feeders' ``s1_word``, which each tower's copy of the
  queue's read pointer selects. The copies were an unpacked array.

Second run
----------

On commit ``b77a408`` (mesh at 10 um, ``s1_word`` and the compactor's
``intake_count`` listed as retimed), everything passed but rtl::

    PASS  ir           2 of 2 items passed
    FAIL  rtl          6 of 7 items passed
            fail random: 13 differences from the RTL in 64 random runs of 20000 cycles: u_feeders.u_side_a.s1_previous[21] in cycle 593, ...

A trial with the pointer copies packed (``logic [5:0][PTR_BITS-1:0]``)
passed the rtl check with nothing listed as retimed, so the retimed entry
was taken out again and the change went into the RTL (commit ``09f0538``).

Third run
---------

On commit ``09f0538`` every check passed but levels::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fjf_tile: build/signoff/fjf_tile/report.json says PASS, but changed since: rtl/top/fjf_feeder_queue.sv

The tile is tested in the top's bench, so its whole run reads the top's RTL
too, and the tile's passing run predates the change. The tile's layout did
not change. Both levels run again, in order, under ``make signoff``.

The worst setup path at SS runs from ``jet_ready`` to the jet FIFO's read
enable (+18.5 ps). Hold is worst at FF (+10.9 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - third run
   * - setup at SS (ps)
     - 42.2
     - 68.6
     - 18.5
   * - hold, worst corner (ps)
     - 12.8
     - 13.4
     - 10.9
   * - static IR drop, VDD / VSS (%)
     - 2.54 / 2.90
     - 1.21 / 1.65
     - 1.17 / 1.62
   * - power at TT (mW)
     - 124.5
     - 124.6
     - 124.4
   * - checks failed
     - structure, crossings, rtl, ir
     - rtl
     - levels

The routed layout of the third run differs from the second, because the
RTL change gave a different synthesis. Its flow figures (setup +13.4 ps
at SS, hold +10.6 ps at FF) are lower than the second layout's (+54.0 ps
and +15.3 ps), and its global routing ended 2 tracks above the adjusted
capacity against 280.

Power and IR drop count each SRAM at the assumed 2 mW and are estimates.
