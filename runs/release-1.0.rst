Release 1.0
===========

Release 1.0 is commit ``7e5424f``. We cloned it into an empty folder and ran,
one after the other, ``make signoff``, ``signoff run --release`` on the tile
and on the top (each with its own ``--out``), and ``make views``. Nothing
was built before, and no file of the checkout was changed.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff`` (both levels to GDS, both whole sign-off runs, every
       own check, views and their read-back)
     - every level and every own check passed: ``SIGNOFF PASS fjf_tile``
       (29 passed), ``SIGNOFF PASS pyramid_fjf`` (30 passed)
     - 30 min 22 s
   * - ``signoff run signoff/fjf_tile.toml --release``
     - ``SIGNOFF PASS fjf_tile: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels``
     - 8 min 20 s
   * - ``signoff run signoff/pyramid_fjf.toml --release``
     - ``SIGNOFF PASS pyramid_fjf: 30 passed; not applicable: lock, frozen,
       antenna, rebuilt``
     - 15 min 57 s
   * - ``make views``
     - passed; every view was already written by ``make signoff``'s last
       step, and the second call found them up to date
     - 26 s

The lock check was not applicable in that checkout, which has no locked
copy of the limits beside it. In the working tree ``signoff lock`` passed
on the same limits files. Levels is not applicable to the tile, which holds
no hardened block.

A first attempt
---------------

The same sequence on commit ``2e88708`` passed ``make signoff`` (34 min) and
the tile's release run, and the top's release run failed its faults check::

    ERROR faults       2 of 3 items passed, 24 s
            error cell_and_wires_in_keepout: the command fails without the fault: make: *** [flow/signoff.mk:39: keepout-top] Error 1
    keepout: FAIL: build/fjf_tile/placed_views/fjf_tile.lef is missing

The keep-out check's clean run in the fault's copy took the placed tile's
abstract, which a build from a clean checkout never writes. Under ``make
signoff`` the sub-make's ``TOP_TILE_VIEWS`` reached the fault's command
through make's environment, so that run had passed. Commit ``7e5424f``
names the routed tile's views in the fault's command. Its faults check then
passed 3 of 3 with no make variables in the environment.

Figures
-------

Both ``make signoff`` and the release runs gave these figures, equal to
``runs/signoff.csv`` (record check 16 of 16 at each level).

.. list-table::
   :header-rows: 1

   * - figure
     - ``fjf_tile``
     - ``pyramid_fjf``
   * - setup slack, worst of SS, TT, FF and both modes
     - +60.0 ps
     - +33.8 ps (``jet_ready`` to the jet FIFO's read enable)
   * - hold slack
     - +12.4 ps
     - +11.2 ps (``tower_b_data[1]`` to the feeder queue)
   * - synthesized cells
     - 18,005
     - 15,936
   * - cells after the final stage
     - 20,539
     - 29,459
   * - die area
     - 5,962.9 um2
     - 103,007 um2
   * - power, reference workload at TT
     - 10.36 mW
     - 124.35 mW
   * - static IR drop, VDD and VSS
     - 0.64%, 0.63%
     - 1.17%, 1.62%
   * - coverage, lines and branches
     - 100%, 100%
     - 99.8%, 99.7%
   * - mutants caught, all and control (release: the main bench alone)
     - 93.3%, 85.0%
     - 93.3%, 95.0%
   * - DRC windows checked
     - 36 of 64
     - 209 of 1,044

The own checks of ``make signoff`` on the same layouts::

    flat timing slow: clk_core skew 73.7 ps over 28178 flops, ... limit 100 ps
    flat timing fast: clk_core skew 38.2 ps over 28178 flops, ... limit 100 ps
    scan flush: 20 chains passed
    slvt_share: pyramid_fjf with its blocks: 0 SLVT of 193771 cells, 0.00% (limit 32%), 8 x fjf_tile
    keepout: PASS: no cell, and no wire, via or pin shape on M1 M2 M3 M4 M5, enters the keep-out
    XCHECK PASS: 300 cycles with every control output known
    read abstract: keep-out (318.560 0.000 358.560 40.000) um clear on M1, M2, M3, M4, M5
    read placement: 3 of 3 sensor nets routed on M2-M5, 0 routing violations
    read timing ss: jet ready in        1 ports, setup 44.8 ps (jet_ready), hold 145.9 ps (jet_ready)
    read timing ff: tower streams in  130 ports, setup 222.1 ps (tower_b_valid), hold 42.5 ps (tower_b_data[1])

The worst flat-timing slacks of the stall and broadcast paths over the
eight copies were +131.6 ps of setup (broadcast, tile 2, SS) and +72.4 ps
of hold (broadcast, tile 3, FF).

Hand-off files
--------------

``make views`` wrote these into ``build/handoff/``. Their sums were taken
in that checkout after the release runs.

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
     - 105,174,786
     - ``6a7fbeca40bc76b98c4e3323b764f70288ff36fa93eff1565cc0aea3652801ec``
   * - ``pyramid_fjf/pyramid_fjf.lef``
     - 59,265
     - ``4bca7c471c92b3f3e0d03aacf81d684936cad22bffd102a260fe7bd10b23c2f2``
   * - ``pyramid_fjf/pyramid_fjf.scan_chains.txt``
     - 250,969
     - ``68ff5e724fe543908095e0d379dfb205eb039a1de7cc499bce246f251c0b1335``
   * - ``pyramid_fjf/pyramid_fjf.shift.sdc``
     - 1,946
     - ``1872f45d4b2728c800f9dbd072a12f1a42a585713dd47c841d31f7a99fb4abf2``
   * - ``pyramid_fjf/pyramid_fjf.v``
     - 3,476,489
     - ``6af5a620647b51b4920110bc20387adb5d621dcab0b765403d0e83cb19be6d2e``
   * - ``pyramid_fjf/pyramid_fjf_ff.lib``
     - 997,562
     - ``b1b8324f01124d0d8b524670da6d1d597fdce150141536d6de20e6a722fc95ad``
   * - ``pyramid_fjf/pyramid_fjf_ff.spef``
     - 33,286,596
     - ``4087656d93609af33fd713df79bb4daf3b0abb118f29fdc00da1c971ebfb1be7``
   * - ``pyramid_fjf/pyramid_fjf_ss.lib``
     - 1,000,991
     - ``e78a940cdb5c5c2849df8cc24e96e326f4989b277172a1ca3e765c26b671e6ba``
   * - ``pyramid_fjf/pyramid_fjf_ss.spef``
     - 33,286,596
     - ``4087656d93609af33fd713df79bb4daf3b0abb118f29fdc00da1c971ebfb1be7``
   * - ``pyramid_fjf/pyramid_fjf_tt.lib``
     - 1,003,112
     - ``112f37a5d53f479060811235acb2ac263b430d20d48f83134a0672f9e0f599b4``
   * - ``pyramid_fjf/pyramid_fjf_tt.spef``
     - 33,286,596
     - ``4087656d93609af33fd713df79bb4daf3b0abb118f29fdc00da1c971ebfb1be7``

Open at this release
--------------------

- Review row R12: link sides that drift four events apart pair the wrong
  events with no sign at the ports (``signoff/pending``).
- Two surviving mutants without a finished proof or a catching test
  (``signoff/pending``, ``make mutant-open``).
- The DRC deck ran on the sampled windows above, not on the whole layouts.
- Power and IR drop are estimates (typical-only SRAM views, 2 mW assumed a
  SRAM), and the top's IR figure takes every M9 strap as an ideal source.
