Release 1.1
===========

Release 1.1 is commit ``86c78a6``: release 1.0's tile, and the top that
the release 1.1 ECO makes from the routed top of release 1.0 (run record
eco-2). We cloned the commit into an empty folder and ran, one after the
other, ``make signoff``, ``signoff run --release`` on the tile and on the
ECO's configuration (side by side, each with its own ``--out``), and ``make
views``. Nothing was built before, and no file of the checkout was changed.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff`` (tile and top of 1.0 to GDS, the ECO on the top,
       the whole sign-off runs of all three, every own check, the views of
       the tile and of the ECO's top and their read-back)
     - every level and every own check passed: ``SIGNOFF PASS fjf_tile``
       (29 passed), ``SIGNOFF PASS pyramid_fjf`` (30 passed), ``SIGNOFF PASS
       pyramid_fjf_eco`` (30 passed, record 16 of 16)
     - 56 min 42 s
   * - ``signoff run signoff/fjf_tile.toml --release``
     - ``SIGNOFF PASS fjf_tile: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels``
     - 16 min 54 s
   * - ``signoff run signoff/pyramid_fjf_eco.toml --release``
     - ``SIGNOFF PASS pyramid_fjf_eco: 30 passed; not applicable: lock,
       antenna, rebuilt, faults``
     - 25 min 42 s
   * - ``make views``
     - passed; every view was already written by ``make signoff``, and the
       second call found them up to date
     - 34 s

The lock check was not applicable in that checkout, which has no locked
copy of the limits beside it. In the working tree ``signoff lock`` passes
on the same limits files, and the ECO's configuration includes them.

A first attempt on commit ``cf3cb3a`` stopped in ``make signoff``'s
build-eco step: ``views-top`` still asked for the abstract of the top of
1.0, which a clean build no longer writes. Commit ``86c78a6`` names the
ECO's views there. That attempt was ended by hand after the step, and
nothing of it is counted here.

Figures
-------

``make signoff`` and the release run of the ECO gave these figures, equal
to ``runs/signoff.csv`` (record check 16 of 16). The tile's are those of
release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pyramid_fjf`` 1.0
     - ``pyramid_fjf_eco`` (1.1)
   * - setup slack, worst of SS, TT, FF and both modes
     - +33.8 ps
     - +25.2 ps (``u_feeders.u_side_a.u_queue.flag_ptr`` to the skip count
       of side A); +38.3 ps on ``jet_ready``
   * - hold slack
     - +11.2 ps
     - +11.2 ps at FF
   * - synthesized cells
     - 15,936
     - 16,360 (the patched copy)
   * - cells of 1.0 removed, moved, resized
     -
     - 0, 0, 0 (frozen: pins, pin order, outline and placement kept)
   * - cells added, nets routed again
     -
     - 635 (goal at most 1,122), 1,310 (goal at most 2,764)
   * - die area
     - 103,007 um2
     - 103,007 um2
   * - power, reference workload at TT
     - 124.35 mW
     - 124.54 mW
   * - static IR drop, VDD and VSS
     - 1.17%, 1.62%
     - 1.17%, 1.62%
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.8% (the patched copy)
   * - mutants caught, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0% (the patched copy)
   * - DRC windows checked
     - 209 of 1,044
     - 209 of 1,044

The own checks of ``make signoff`` on the ECO layout::

    clock check pyramid_fjf.func slow: 4894 registers, skew 59.0 ps ... (limit 100 ps)
    clock check pyramid_fjf.func fast: 4894 registers, skew 54.3 ps ... (limit 100 ps)
    scan flush: 20 chains passed
    slvt_share: pyramid_fjf with its blocks: 0 SLVT of 194406 cells, 0.00% (limit 32%), 8 x fjf_tile
    keepout: PASS: no cell, and no wire, via or pin shape on M1 M2 M3 M4 M5, enters the keep-out
    XCHECK PASS: 300 cycles with every control output known
    flat timing slow: clk_core skew 73.9 ps over 28232 flops, ... limit 100 ps
    flat timing fast: clk_core skew 38.3 ps over 28232 flops, ... limit 100 ps
    read timing ss: jet ready in        1 ports, setup 44.9 ps (jet_ready), hold 145.8 ps (jet_ready)
    read timing ff: tower streams in  130 ports, setup 220.4 ps (tower_b_valid), hold 42.6 ps (tower_b_data[1])

The four-state check passed on the patched RTL, its synthesis and the ECO
netlist. The worst flat-timing slacks of the stall and broadcast paths over
the eight copies were +120.9 ps of setup (broadcast, tile 2, SS) and +72.6
ps of hold (broadcast, tile 3, FF). The own checks of the top of 1.0 passed
as in release 1.0.

Hand-off files
--------------

``make views`` wrote these into ``build/handoff/``: the tile's as in
release 1.0, and the top's from the ECO's database. Their sizes and sums
were taken in that checkout after the release runs, with ``stat`` and
``sha256sum``.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``fjf_tile/fjf_tile.func.sdc``
     - 3,716
     - ``f520a238977849c01a59139653884ccc1cbb43c3882cb7aa514fabcae5a88b52``
   * - ``fjf_tile/fjf_tile.gds``
     - 42,847,714
     - ``d4d81bbcb86b8b9d671873e8c3f975f8e61a44bb448d338b2407418ae97c69e2``
   * - ``fjf_tile/fjf_tile.lef``
     - 50,437
     - ``c50126d22ad38cd4a8449be6eb4ae782920013926bf051a778107a230ff06411``
   * - ``fjf_tile/fjf_tile.scan_chains.txt``
     - 157,267
     - ``2d8049e3a17aaf64729135b7f8025b91c78b91709ce2f18abbb3013deaca87fa``
   * - ``fjf_tile/fjf_tile.shift.sdc``
     - 1,470
     - ``5e5ab735a84fd1824ad10a64c5cf6fd5fd4d1ca169fdfe8f93e9643a6350c673``
   * - ``fjf_tile/fjf_tile.spef``
     - 23,028,654
     - ``db7e6ab5e5a5f93b33ca949c54ae70557ea4406e91563b683a39d70f59baab3c``
   * - ``fjf_tile/fjf_tile.v``
     - 3,002,094
     - ``d917058e679d9b78438953fa191b83ac4dc509d42b21ae27bb105b60288dd7a4``
   * - ``fjf_tile/fjf_tile_ff.lib``
     - 798,590
     - ``bd44a152dc89816a18c9e7a32cd982e77d4e76ff6ac972bfaed9e5af5c3a6c0f``
   * - ``fjf_tile/fjf_tile_ss.lib``
     - 778,077
     - ``e79114e663d440c69e69f789ca5004b8c36f8d846a3d8ab8b0f7ce0f6ddf20b4``
   * - ``fjf_tile/fjf_tile_tt.lib``
     - 793,886
     - ``d10d95a9cfdaad8d1f0d500e8e38b309965199c50d93a57f454a6fa5f8503bd6``
   * - ``pyramid_fjf/pyramid_fjf.func.sdc``
     - 3,442
     - ``f0ab458591e7a3a34dd5f36a8c79ce1d0ffa6cd29ac8a73f6494059a5d78d15b``
   * - ``pyramid_fjf/pyramid_fjf.gds``
     - 106,630,670
     - ``f8acbbeee97c102ad8098996594fca2884407a765c7166c1f8e5217f17448a0c``
   * - ``pyramid_fjf/pyramid_fjf.lef``
     - 59,265
     - ``4bca7c471c92b3f3e0d03aacf81d684936cad22bffd102a260fe7bd10b23c2f2``
   * - ``pyramid_fjf/pyramid_fjf.scan_chains.txt``
     - 253,991
     - ``59d1a1ff7a88c39edb3f63a5a2cb3c7a004a040c74cfba1fbeb4e82b0f17aab8``
   * - ``pyramid_fjf/pyramid_fjf.shift.sdc``
     - 1,946
     - ``1872f45d4b2728c800f9dbd072a12f1a42a585713dd47c841d31f7a99fb4abf2``
   * - ``pyramid_fjf/pyramid_fjf.v``
     - 3,571,634
     - ``81cfd6f717b315a7deb9a0abd572efef665939cf55030cda29275a71b7382002``
   * - ``pyramid_fjf/pyramid_fjf_ff.lib``
     - 996,659
     - ``089aeac23f97fa08a259efc0d01874e9211668438031dda9bb4b5b49c0420726``
   * - ``pyramid_fjf/pyramid_fjf_ff.spef``
     - 34,153,325
     - ``b6372297aa26a26ea0cd0002e69b0ccc6b76c8fda523cc7ecaf91c8355047b8d``
   * - ``pyramid_fjf/pyramid_fjf_ss.lib``
     - 1,003,668
     - ``316782b74ff871ce9a39dc0384a068b066cecddbd6ac14fdc62a8e1dc734c4ba``
   * - ``pyramid_fjf/pyramid_fjf_ss.spef``
     - 34,153,325
     - ``b6372297aa26a26ea0cd0002e69b0ccc6b76c8fda523cc7ecaf91c8355047b8d``
   * - ``pyramid_fjf/pyramid_fjf_tt.lib``
     - 1,003,050
     - ``4c049d169fb63fd2592e238cb0135a24d988840651ea6048bf91391a249ac85e``
   * - ``pyramid_fjf/pyramid_fjf_tt.spef``
     - 34,153,325
     - ``b6372297aa26a26ea0cd0002e69b0ccc6b76c8fda523cc7ecaf91c8355047b8d``

Open at this release
--------------------

- Review row R12 stays open for release 1.0; release 1.1 shows the drift
  that lost start flags make. The drifts that the sign can't show are
  listed in the interface note ("Sides out of step").
- Two surviving mutants of the frozen RTL without a finished proof or a
  catching test (``signoff/pending``, ``make mutant-open``); the ECO's
  mutant run met its bars without them.
- The DRC deck runs on 209 of the top's 1,044 windows. Power and IR drop
  are estimates, with 2 mW for each SRAM.
