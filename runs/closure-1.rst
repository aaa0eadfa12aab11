Closure: ports held in reset, the window under reset, fixed outlines
====================================================================

Two RTL changes followed the freeze, both in the top. We rebuilt the top on
each, with both outlines fixed at their freeze sizes, and ran the top's
whole sign-off with ``--record`` on the second (commit ``45e157f``). The
tile's layout did not change.

Ports held in reset
-------------------

Tower ready stayed high into the first edge at which the feeder queue was
reset, so a word offered in the first cycle after a 2-cycle ``core_rst_n``
pulse was taken and lost. The bench had offered such events again, which
hid it. Commit ``cfe2c89`` clears tower ready and ``jet_valid`` from the
first reset stage, one edge ahead of the queues and the output skid. The
bench no longer offers events again, and every run checks each port against
the reset pins. On the RTL before the change, ``reset_core`` and
``reset_both`` fail with::

    tower_a ready high at an edge at which the queue is in reset

Window write under core reset
-----------------------------

The new ``reset_sweep`` run applies each reset at every cycle offset of the
transfers between the clocks. It failed at 2 of 20 offsets of
``core_rst_n``::

    ERROR cycle 17219: window trial, core_rst_n at offset 9: response 10, but the row changed from b0000007a0000007 to b000000ba000000b
    ERROR cycle 17267: window trial, core_rst_n at offset 10: response 10, but the row changed from b000000ba000000b to b000000ca000000c

At offset 9 the sequencer wrote the SRAM on its first reset edge. At offset
10 it wrote the row one edge earlier and set done, and its reset cleared
done before a ``clk_cfg`` edge had seen it, so the registers answered
SLVERR. Commit ``45e157f`` makes the sequencer refuse an access that meets
the first reset stage, with no SRAM write, so a write that it makes keeps
done up for at least one ``clk_cfg`` edge. All 12 runs then pass (review row
R18).

Fixed outlines
--------------

Commit ``d6da3ec`` sets the outlines in the levels' settings (77.22 um
square, 358.56 x 287.28 um), and the floorplan check holds them. The tile
rebuilt from them gave the same final DEF and netlist as before. The top
starts at 52.3% on its core.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - stage
     - ``cfe2c89`` (ports)
     - ``45e157f`` (window)
   * - 8_stitch, setup at SS (ideal clocks)
     - -380.6 ps
     - -235.4 ps
   * - 9_cts, setup at SS
     - +9.7 ps
     - +12.7 ps
   * - 10_global_route, setup / overflow
     - +21.9 ps / 35
     - +25.8 ps / 9
   * - 11_detail_route, setup / router violations
     - +32.9 ps / 0
     - +35.8 ps / 0
   * - 13_final, setup at SS / hold at FF
     - +32.5 ps / +15.0 ps
     - +35.2 ps / +14.7 ps
   * - sign-off setup / hold
     - not recorded (see below)
     - +33.8 ps / +11.2 ps
   * - sign-off power, IR drop VDD / VSS
     - not recorded
     - 124.35 mW, 1.17% / 1.62%

At the RTL freeze (run record route-96) the top's sign-off read +18.5 ps of
setup and +10.9 ps of hold.

The worst setup path is still ``jet_ready`` to the jet FIFO's read enable,
and the worst hold path a tower data input to the feeder queue::

    setup/func/SS 0.033801 ns (at least 0), jet_ready to u_output.u_jet_fifo.u_macro/ren_in
    hold/func/FF 0.011222 ns (at least 0), tower_b_data[1] to u_feeders.u_side_b.u_queue.g_entry[0].word[1]$_DFF_P_/D

Every check of the top's whole run passed but levels, which failed because
the tile's report predates the RTL change (its bench runs the top's RTL).
The faults check ran the top's three planted faults (flat timing, keep-out,
four-state check), and the goals check held the outline to 103,008 um2. The
tile's whole run on commit ``cfe2c89`` passed (30 checks).

Cell counts from ``make cell-count`` on these layouts are in the plan
(Size): the top has 15,936 cells at synthesis, 27,691 placed and 29,459
routed.

A run that was discarded
------------------------

A first whole run of the top on ``cfe2c89`` read a synthesized netlist that
``make check-floorplan-top`` had just written in the same build folder. That
target builds the top on the placed tile's views, as CI does, while the
layout had been built on the routed tile's views. The run's synthesis
figures (15,830 cells) and its equivalence of the netlist with the layout
therefore did not describe one build, and we did not record it. Targets of
the routed top run with ``TOP_TILE_VIEWS=build/fjf_tile/abstract``, as
``make signoff`` does, and CI builds in its own checkout.
