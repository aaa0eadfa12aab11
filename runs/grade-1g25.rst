Grade 1g25: release 1.4 closed at 1.25 GHz
==========================================

The grade is release 1.4's layout with faster cells on the paths that miss
800 ps (plan, Speed grade 1.25 GHz). Each try below is one ``make
signoff-1g25`` from a clean copy of the commit named, with 4 threads (8 for
detailed routing), or a run of the sign-off command with ``--only slack``
on such a build. Every try starts from release 1.4 as the grade's folder
rebuilds it (``build/1g25/release_1.4``); its final DEFs are byte-equal to
release 1.4's.

What limits the grade
---------------------

``make GRADE=1g25 analysis-grade`` times release 1.4's routed layouts at SS
against the grade's constraints, the top on release 1.4's tile::

    fjf_tile
    grade paths as built: worst setup -58.3 ps, tns -641.5 ps, 34 failing endpoints
    grade paths with 224 of those cells in L: worst setup 1.0 ps, tns 0.0 ps, 0 failing endpoints
    pyramid_fjf
    grade paths as built: worst setup -24.0 ps, tns -106.8 ps, 13 failing endpoints
    grade paths with 9 of those cells in L: worst setup -21.4 ps, tns -58.7 ps, 5 failing endpoints
    grade paths with 66 of those cells in SL: worst setup 1.0 ps, tns 0.0 ps, 0 failing endpoints

.. list-table:: Failing endpoints by cause
   :header-rows: 1

   * - cause
     - tile
     - top
   * - port budget
     - 0
     - 2, worst -7.0 ps (tiles 1 and 2 to ``scan_out[6]``, ``[8]``)
   * - drive
     - 30, worst -37.3 ps (``l3_index`` to ``l4_towers``, 9 stages)
     - 10, worst -24.0 ps (``window_state`` to ``pass``, 16 stages)
   * - clock arrival
     - 1, -5.0 ps
     - 1, -21.7 ps (``window_state`` to ``phase``, capture 48 ps early)
   * - wire and repeaters
     - 0
     - 0
   * - cell flavour
     - 3, worst -58.3 ps (``l4_towers`` to ``x1_ring_high``, 19 stages,
       59% RVT)
     - 0
   * - logic depth
     - 0
     - 0

The tile's paths are ripple sums of ``FAx1`` cells, 59 to 100% RVT, with
1 to 17% of the delay in wires. The top's are already all LVT. Neither
level needs a wire, a repeater, a floorplan or a clock change, so the
grade changes only flavours (plan).

Try 1: flavour on the router's extraction
-----------------------------------------

Commit ``40cdcd9``. The ECO stage gave every cell on a path under 10 ps at
SS LVT, then SLVT, timing on the router's own extraction. The tile took
316 LVT cells and the top 107 (92 SLVT, 15 LVT). The flow read +12.0 ps in
the tile and +13.2 ps at the top. Sign-off passed the tile's timing at
+21.0 ps but failed the top's::

    fail setup/func/SS: -0.008082 ns (at least 0), u_sequencer.window_error$_DFFE_PP_/QN
         to u_regs.axi_rdata[11]$_SDFFE_PP0P_/D; 1 of 12524 endpoints miss

The path runs from the sequencer to the register block's read data through
five buffers across the centre (``load_slew66119``, ``66120``,
``max_length66972``, ``load_slew66166``). Sign-off's extraction loads its
long nets 5 to 8% more than the router's (23.5 against 21.7 fF on
``net66972``), while over all nets it reads 0.95 of the router's. The router
timing sign-off's own SPEF of the same layout read -8.4 ps, so the gap is
the extraction and not the timer.

Try 2: OpenROAD's extraction alone
----------------------------------

In the working copy (not committed), the ECO stage then timed the flavour
on OpenROAD's extraction of release 1.4's wires, with the kit's rules and
the platform's via resistances (``flow/parasitics.tcl``). A change of
flavour moves no wire, so one extraction serves every round. The tile took
225 LVT cells and the top 127 (115 SLVT, 12 LVT). ``signoff run --only slack`` read the tile at +10.8 ps,
as the stage did, and the top at +15.6 ps, but failed the tile's minimum
period at the top::

    fail min_period/func/SS: -0.002382 ns (at least 0), u_tile0/clk_core; 8 of 8 endpoints miss

The tile's timing view is written on the router's extraction, which reads
the tile's short nets heavier and left it at -1.7 ps.

Try 3: both extractions
-----------------------

Commit ``5a05cf4``. Each path must keep the 10 ps on both extractions: the
rounds run on OpenROAD's first, then on the router's. Nothing was left to
repair in either level, so no net was routed again.

::

    grade eco: OpenROAD's extraction, L round 1, 33 paths under 10 ps, 223 cells to L
    grade eco: the router's extraction, L round 1, 7 paths under 10 ps, 51 cells to L
    grade eco: flavour changed on 276 cells (276 L)
    timing 12_grade_flavour_router slow: setup 12.0 ps, tns 0.0 ps, hold 8.4 ps
    timing 12_grade_flavour slow: setup 20.9 ps, tns 0.0 ps, hold 9.0 ps

and at the top::

    grade eco: OpenROAD's extraction, SL round 1, 15 paths under 10 ps, 115 cells to SL
    grade eco: the router's extraction, SL round 1, 1 paths under 10 ps, 3 cells to SL
    grade eco: flavour changed on 135 cells (118 SL, 17 L)
    timing 12_grade_flavour_router slow: setup 11.0 ps, tns 0.0 ps, hold 34.8 ps
    timing 12_grade_flavour slow: setup 12.3 ps, tns 0.0 ps, hold 35.3 ps

Both levels passed every sign-off check but the record, which had no rows
for the grade yet (and, at the top, the levels check, which reads the
tile's verdict). Every own check of ``make signoff-1g25`` passed.

.. list-table:: Sign-off figures, SS setup and worst hold
   :header-rows: 1

   * - figure
     - release 1.4 at 888.9 ps
     - try 1
     - try 3
   * - tile setup, hold
     - +45.9, +7.9 ps
     - +21.0, +7.9 ps
     - +21.0, +9.3 ps
   * - top setup, hold
     - +46.0, +9.6 ps
     - -8.1, +9.6 ps
     - +15.6, +9.6 ps
   * - tile cells changed to LVT, SLVT
     - (1,368 LVT of 19,188)
     - 316, 0
     - 276, 0
   * - top cells changed to LVT, SLVT
     - (5,455 LVT of 23,600)
     - 15, 92
     - 17, 118
   * - SLVT share, top alone and with its tiles
     - 0%
     - 0.39%, 0.05%
     - 0.50%, 0.07%
   * - cell area, tile and top
     - 3,177.9 and 3,798.0 um2
     - the same
     - the same
   * - power on the reference workload (SRAMs at 2.2 mW)
     - 64.27 mW (2.0 mW)
     - 70.94 mW
     - 70.94 mW
   * - leakage, tile and top at TT
     - 0.136 and 0.787 mW
     -
     - 0.136 and 0.790 mW

Cell area by origin is release 1.4's at both levels, since no cell was
added, removed or resized: 163 clock tree cells, 253 hold cells and 812
other repair cells in the tile, 387, 531 and 6,554 at the top, and 5,454
placement buffers. The block's power rises by 6.67 mW with the clock, of
which 5.82 mW is its macros (the eight tiles and the SRAMs at 2.2 mW), and
its leakage by 0.4%.

Try 4: the review's fixes
-------------------------

Commit ``e32a576``. A review of try 3 by a reviewer who had no part in it
(design review rows R32 to R39) found the top's west trunk over the
grade's slew limit on sign-off's extraction, which no check read:

.. list-table::
   :header-rows: 1

   * - pin, SS
     - router's extraction
     - OpenROAD's (sign-off's)
   * - ``tile_clock_sw/A``, try 3
     - 52.2 ps
     - 58.5 ps (limit 57)
   * - ``tile_clock_sw/A``, try 4
     -
     - 51.7 ps
   * - worst pin of the top, try 4
     -
     - 55.3 ps (``u_output.u_jet_fifo.u_write_gate.u_icg/GCLK``)

Flavour alone did not mend it with room to spare: SLVT hubs gave 56.6 ps,
SLVT hubs with RVT crossings 56.1 ps, and the whole trunk in SLVT 57.0 ps.
The grade now splits the west hub (``flow/grade_trunk.tcl``): a second
BUFx16f beside it, fed from the same net, drives the south-west crossing.
The router placed the one new cell and routed its three nets with no
violation; it also moved wires of a few neighbouring nets near the hub,
which the top's frozen check allows, since it holds logic, placement,
pins and outline but no layer. The clock check of the grade now reads
OpenROAD's extraction. Two hold delay cells that try 3 had taken to LVT
keep their flavour, so the top has 140 changed cells (125 SLVT, 15 LVT).

``signoff run --only slack,frozen,clocks,electrical,power`` on this build::

    fjf_tile_1g25:    PASS frozen 12 of 12, slack, electrical, clocks; setup_slack_ns=0.02098 hold_slack_ns=0.009297
    pyramid_fjf_1g25: PASS frozen 5 of 5, slack, electrical, clocks, power; setup_slack_ns=0.015698 hold_slack_ns=0.009588

The release run of this commit and its full figures are in run record
release-1.5.

Not checked
-----------

- The grade's margin of 10 ps was chosen, not measured. The tile's sign-off
  slack came out at +21.0 ps and the top's at +15.6 ps.
- Crosstalk was not analysed, as for release 1.4.
