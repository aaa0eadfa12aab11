Release 1.5
===========

Release 1.5 is commit ``3d5b8f2``: release 1.4, still the block's main
design, and its 1.25 GHz speed grade ``1g25`` (plan, Speed grade 1.25 GHz;
run record grade-1g25). Before the runs we checked the free disk space (63
GB) and removed only this project's old build folders. We cloned the commit
into an empty folder and ran ``make signoff``, then ``make signoff-1g25``,
then ``signoff run --release`` on ``signoff/fjf_tile_1g25.toml`` and, after
it, on ``signoff/pyramid_fjf_1g25.toml``, each with its own ``--out``. Then
we compared release 1.4's final DEFs and hand-off LEFs, as ``make signoff``
rebuilt them, with release 1.4's release build, and ran ``make GRADE=1g25
pins-against-release`` against release 1.4's hand-off folder and ``make
GRADE=1g25 pins-against-release-fails``. Nothing was built before, and no
file of the checkout was changed. Every step ran with 4 threads (8 for
detailed routing) on the same machine, one after the other.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff`` (release 1.4)
     - every step passed: ``SIGNOFF PASS fjf_tile: 29 passed``, ``SIGNOFF
       PASS pyramid_fjf: 30 passed``; ``make signoff: every level and every
       own check passed``
     - 35 min 9 s
   * - ``make signoff-1g25``
     - every step passed: ``SIGNOFF PASS fjf_tile_1g25: 30 passed; not
       applicable: lock, antenna, rebuilt, levels``, ``SIGNOFF PASS
       pyramid_fjf_1g25: 31 passed; not applicable: lock, antenna,
       rebuilt``; ``make signoff: every level and every own check passed``
     - 37 min 43 s
   * - ``signoff run signoff/fjf_tile_1g25.toml --release``
     - ``SIGNOFF PASS fjf_tile_1g25: 30 passed; not applicable: lock,
       antenna, rebuilt, levels`` (frozen 12 of 12, record 16 of 16)
     - 10 min 33 s
   * - ``signoff run signoff/pyramid_fjf_1g25.toml --release``, after the
       tile's
     - ``SIGNOFF PASS pyramid_fjf_1g25: 31 passed; not applicable: lock,
       antenna, rebuilt`` (frozen 5 of 5, goals 5 of 5, record 16 of 16);
       levels passed on the tile's release run above
     - 17 min 9 s
   * - release 1.4's DEFs and LEFs, ``pins-against-release``,
       ``pins-against-release-fails``
     - all passed (below)
     - 21 s

Release 1.4 is unchanged. The final DEFs of both levels and both hand-off
LEFs that ``make signoff`` rebuilt are byte-equal to those of release 1.4's
release build, and the grade's folder rebuilt the same LEFs, whose sums it
checks (``pins-against-base``)::

    release 1.4 fjf_tile/final.def byte-equal
    release 1.4 pyramid_fjf/final.def byte-equal
    release 1.4 fjf_tile/fjf_tile.lef byte-equal
    release 1.4 pyramid_fjf/pyramid_fjf.lef byte-equal
    fjf_tile/fjf_tile.lef: OK
    pyramid_fjf/pyramid_fjf.lef: OK

Each release run draws its own mutants: the tile's left survivors 1, 11,
103 and 107, the top's 15, 27, 92 and 103, each answered in
``tb/README.rst``, and both met the bars. The lock check was not
applicable in that checkout, which has no locked
copy beside it; in the working tree ``signoff lock`` passes, and the grade's
configurations include no locked limits file, so their limits are their
own. The sign-off record (``runs/signoff.csv``) holds the grade's figures
from try 3 of run record grade-1g25, which the release's figures match
within its bounds.

The grade against release 1.4
-----------------------------

Release 1.4's figures are from the same release run (``make signoff``) and
run record release-1.4. Area by origin is ``scripts/cell_count.py --area``;
power by group is the sign-off power check's split at TT on the reference
workload.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - grade 1g25
   * - ``clk_core`` and ``clk_cfg`` period
     - 888.9 ps, 1,777.8 ps
     - 800.0 ps, 1,600.0 ps
   * - setup, tile, ``func`` at SS, TT, FF
     - +45.9, +158.4, +178.9 ps
     - +21.0, +132.4, +151.4 ps
   * - hold, tile, ``func`` at SS, TT, FF
     - +7.9, +9.3, +9.5 ps
     - +9.3, +10.2, +9.5 ps
   * - setup and hold, tile, ``shift`` at SS
     - +5,605.9 ps, +7.9 ps
     - +5,607.4 ps, +9.3 ps
   * - setup, top, ``func`` at SS, TT, FF
     - +46.0, +146.4, +199.3 ps
     - +15.7, +115.7, +162.6 ps
   * - hold, top, ``func`` at SS, TT, FF
     - +35.3, +19.9, +9.6 ps
     - +35.3, +19.9, +9.6 ps
   * - setup and hold, top, ``shift`` at SS
     - +1,737.5 ps, +35.3 ps
     - +1,737.5 ps, +35.3 ps
   * - flat stall setup (SS) and hold (FF), all eight tiles
     - +111.8 ps (tile 3), +127.6 ps (tile 2)
     - +24.8 ps (tile 3), +125.3 ps (tile 2)
   * - flat broadcast setup (SS) and hold (FF)
     - +191.2 ps, +43.8 ps (tile 5)
     - +101.5 ps, +43.7 ps (tile 5)
   * - ``clk_core`` skew over 28,232 flops, SS and FF (``flat-timing-top``)
     - 53.0 ps, 35.5 ps (limit 100)
     - 51.9 ps, 34.7 ps (limit 90)
   * - clock skew, tile and top, SS (``clock-check-*``)
     - 25.3 ps, 46.4 ps
     - 24.9 ps, 44.7 ps
   * - worst clock-tree pin slew at SS, tile and top (``clock-check-*``)
     - 44.6 ps, 55.3 ps on the router's extraction (limit 60); the trunk's
       crossing input 52.2 ps there and 58.5 ps on OpenROAD's
     - 43.8 ps, 55.3 ps on OpenROAD's extraction (limit 57); the trunk's
       crossing input 51.7 ps
   * - cells in LVT and SLVT, tile
     - 1,368 and 0 of 19,188
     - 1,644 and 0 (8.6% LVT)
   * - cells in LVT and SLVT, top
     - 5,455 and 0 of 23,600
     - 5,352 and 125 of 23,601 (22.7% LVT, 0.53% SLVT)
   * - SLVT share, top with its tiles (``slvt-share-top``)
     - 0%
     - 0.07% (limit 32%)
   * - cell area, tile and top
     - 3,177.9 and 3,798.0 um2
     - 3,177.9 and 3,798.3 um2 (limits 3,339 and 4,043)
   * - top area: synthesis, scan swap, resizing, clock tree, hold, other
       repair (um2)
     - 2,581.7, 430.0, 59.2, 68.7, 38.3, 619.7
     - 2,581.7, 430.0, 59.2, 68.7, 38.3, 620.0
   * - top cells: synthesis, clock tree, hold, other repair
     - 16,124, 387, 531, 6,554
     - 16,124, 387, 531, 6,555 (the trunk buffer)
   * - hold-repair cells over the block, placement buffers of the top
     - 2,555, 5,454
     - the same (limits 5,000 and 6,000)
   * - placement buffers by group
     - run record release-1.4
     - the same (the placement is frozen)
   * - changes against release 1.4's routed ECO layout (sign-off frozen)
     -
     - tile: 276 cells resized (flavour), none added, moved or removed, no
       net routed again; top: 140 resized, 1 added, 12 nets routed again
   * - power of the block, reference workload at TT (estimate)
     - 64.27 mW (SRAMs at 2.0 mW)
     - 70.96 mW (SRAMs at 2.2 mW; limit 74.4)
   * - power of a tile: clock, registers, logic, tower buffer, leakage
     - 4.70 mW: 1.26, 0.72, 0.35, 2.37, 0.14
     - 5.19 mW: 1.41, 0.81, 0.39, 2.59, 0.14
   * - the top's own: clock, registers, logic, leakage
     - 2.91, 3.37, 1.28, 0.79 mW
     - 3.26, 3.75, 1.42, 0.79 mW
   * - macros of the top (eight tiles and the SRAMs)
     - 56.71 mW
     - 62.53 mW
   * - static IR drop on VDD, tile and top
     - 0.25%, 1.23%
     - 0.27%, 1.37% (limits 1.0% and 2.0%)
   * - global route, edges short of tracks at the end
     - 0, 0
     - release 1.4's route; the top's three new nets routed with no
       violation
   * - signal wire length, tile and top
     - 235,135 um, 579,932 um
     - 235,135 um, 579,986 um
   * - the top's views against the port budgets, worst setup and hold
     - +72.7 ps (``jet_ready``, SS), +33.1 ps (``axi_wvalid``, FF)
     - +39.3 ps (``tower_b_valid``, SS), +32.9 ps (``jet_ready``, FF)
   * - the top's mean clock insertion at SS, TT, FF, ``clk_core`` (timing views)
     - 343.2, 259.5, 211.9 ps
     - 343.1, 259.4, 211.9 ps

The setup slack of both levels fell by the 88.9 ps that the period lost,
less what the faster cells gained: 63.8 ps in the tile and 58.6 ps at the
top. Hold is unchanged at the top and 1.4 ps better in the tile, whose
worst hold endpoint at SS sat behind a swapped cell. The power rises with
the clock and the 2.2 mW SRAMs, and leakage by 0.4%, since the swapped cells
are few. The flat stall path keeps +24.8 ps at SS.

Own checks
----------

From ``make signoff-1g25``::

    clock check fjf_tile_1g25.func slow: 2967 registers, skew 24.9 ps ... (limit 90 ps)
    clock check fjf_tile_1g25.func slow: register  2965 pins, worst slew 43.8 ps ...
    clock check pyramid_fjf_1g25.func slow: 4894 registers, skew 44.7 ps ... (limit 90 ps)
    clock check pyramid_fjf_1g25.func slow: buffer     812 pins, worst slew 51.7 ps at tile_clock_sw/A
    clock check pyramid_fjf_1g25.func slow: gate       182 pins, worst slew 55.3 ps at u_output.u_jet_fifo.u_write_gate.u_icg/GCLK
    clock check pyramid_fjf_1g25.func fast: buffer     812 pins, worst slew 47.1 ps at tile_clock_sw/A
    slvt_share: pyramid_fjf own cells: 125 SLVT of 23601 cells, 0.53% (limit 32%) ...
    slvt_share: pyramid_fjf with its blocks: 125 SLVT of 177105 cells, 0.07% (limit 32%), 8 x fjf_tile ...
    flat timing slow: clk_core skew 51.9 ps over 28232 flops, ... limit 90 ps
    flat timing fast: clk_core skew 34.7 ps over 28232 flops, ... limit 90 ps
    hold-repair cells over the block: 2555 (8 x 253 in the tile, 531 in the top), at most 5000
    buffers of the top's placement repair: 5454, at most 6000
    read timing ss: tower streams in  130 ports, setup 39.3 ps (tower_b_valid), hold 77.3 ps (tower_b_data[31])
    read placement: the block places in an empty die, and cells and wires below M6 fit in its keep-out
    fjf_tile: outline 77.22 by 77.22 um and 310 pins (343 shapes) equal to build/1g25/release_1.4/handoff/fjf_tile/fjf_tile.lef
    pyramid_fjf: outline 358.56 by 287.28 um and 351 pins (420 shapes) equal to build/1g25/release_1.4/handoff/pyramid_fjf/pyramid_fjf.lef

The clock checks ran in both modes at SS and FF on OpenROAD's extraction
and passed at every pin. Scan flush, keep-out and the four-state checks
passed as for release 1.4. Against release 1.4's hand-off folder::

    fjf_tile: outline 77.22 by 77.22 um and 310 pins (343 shapes) equal to .../fjf_tile/fjf_tile.lef
    pyramid_fjf: outline 358.56 by 287.28 um and 351 pins (420 shapes) equal to .../pyramid_fjf/pyramid_fjf.lef
    pyramid_fjf: 1 differences from build/1g25/handoff/pyramid_fjf/pyramid_fjf.lef
    the pin comparison rejects a moved pin, as it should

Hand-off files
--------------

``make signoff-1g25`` wrote the grade's views into ``build/1g25/handoff/``
and read the top's back. Their sizes and sums were taken in that checkout
with ``stat`` and ``sha256sum``. The tile's LEF and scan chain order and
the top's scan chain order are byte-equal to release 1.4's; the tile's
SPEF holds release 1.4's parasitics with other cell names on its pins.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``fjf_tile/fjf_tile.func.sdc``
     - 4,866
     - ``b9dfc99baa03c8c14432c771e93b186b78ab8b856bc2a110a4a63a49e3d49c54``
   * - ``fjf_tile/fjf_tile.gds``
     - 42,888,374
     - ``924822106d8caf201d25177f282e12bfe151106cdfd0342e582e3535f1f3a3b2``
   * - ``fjf_tile/fjf_tile.lef``
     - 50,430
     - ``21babeb670694e346e6effa163be8be555c2444a361c062f59520edf9a2d4d92``
   * - ``fjf_tile/fjf_tile.scan_chains.txt``
     - 157,267
     - ``7fac3323313decebca393e85a8fceb48809cfdf0107f4c8181776240930c03f4``
   * - ``fjf_tile/fjf_tile.shift.sdc``
     - 1,944
     - ``7584d98d031c3f8059d1316653ccd929e3b816fbe703206e9865a9f06c942346``
   * - ``fjf_tile/fjf_tile.spef``
     - 23,296,255
     - ``f8df3b44d894be243f6b1f973d592845f7592a293a1481375fa1b0f99523a1b5``
   * - ``fjf_tile/fjf_tile.v``
     - 2,915,400
     - ``e2f77901ce7aa9f6c744d64f158f0b628dcc4ae60a245d59b84c14039f60665c``
   * - ``fjf_tile/fjf_tile_ff.lib``
     - 832,611
     - ``edc58bb8a14c8c83acfbd4f664c29935c5d8334ad8c5cd3b6029c6866d97ca57``
   * - ``fjf_tile/fjf_tile_ss.lib``
     - 853,003
     - ``fa075b1b9736261a4e33c1d014324580875c85b87530cf33ac0579cd7a28cd89``
   * - ``fjf_tile/fjf_tile_tt.lib``
     - 843,583
     - ``584eb0bd411d447ad7d9686901b7210e9afdcdf6720f4c2146538f9a92d0cc5c``
   * - ``pyramid_fjf/pyramid_fjf.func.sdc``
     - 3,728
     - ``2e5e76b86d749624f2916e407a89b136926b5073e187e9fd337168da5a8ad346``
   * - ``pyramid_fjf/pyramid_fjf.gds``
     - 101,701,224
     - ``36b4d69d9df7fb72ecc4880b56b4cc5804fc85c7c02c50f453444d491facb2fe``
   * - ``pyramid_fjf/pyramid_fjf.lef``
     - 59,412
     - ``8f9a93c003cf807389b9490bbf5dba4f0c38144226ab459ed77eedbbce0adbba``
   * - ``pyramid_fjf/pyramid_fjf.scan_chains.txt``
     - 253,991
     - ``07992751caff3f03ef34175b9e3f2bd2cab16571092b80b04338e91368635fff``
   * - ``pyramid_fjf/pyramid_fjf.shift.sdc``
     - 2,232
     - ``878cc6189143a01d344ce4b9e9cf158ea9b75be644b25297eb50f019679adf66``
   * - ``pyramid_fjf/pyramid_fjf.v``
     - 3,043,254
     - ``47bc224c195bdf6cd2368e7d9cce62f8ff9ef5721e8754d2df25f8835dc5c331``
   * - ``pyramid_fjf/pyramid_fjf_ff.lib``
     - 996,271
     - ``60c1ae2ab43f0d9bf706e2d055cb533b8df7d695a9f0cbcc49f6b427f48e50cd``
   * - ``pyramid_fjf/pyramid_fjf_ff.spef``
     - 29,872,197
     - ``b377403c1d2b9ed2194a30e39f75ee71865f17f74f58b17ed84f585ff5658179``
   * - ``pyramid_fjf/pyramid_fjf_ss.lib``
     - 1,003,621
     - ``c290703ad27144b26b1a364a2df77ce886c9b9f048cd45a4457fd5a57c3ced4a``
   * - ``pyramid_fjf/pyramid_fjf_ss.spef``
     - 29,872,150
     - ``d5cee585e3286290d7c35bba97dd294a2627bf0d68b18d9944b5a5acbb38851a``
   * - ``pyramid_fjf/pyramid_fjf_tt.lib``
     - 992,510
     - ``a46011d6f4b4725db2825665385969268ca9fad008e60befb74ee95cd01cc100``
   * - ``pyramid_fjf/pyramid_fjf_tt.spef``
     - 29,872,200
     - ``0258ed20c23fa1cae82bb4bb13de42423f051c23272f06a8baa61a80f5ba8e3e``

Open at this release
--------------------

- The grade's flavour margin of 10 ps was chosen, not measured.
- ``flat-timing-top`` reads the router's extraction; the review reran the
  stall, broadcast and port paths on sign-off's parasitics (worst stall
  setup +31.3 ps at SS) but no check does so.
- Shift mode was not timed flat, and no crosstalk analysis was made, as for
  release 1.4.
- Power and IR drop are estimates (2.2 mW an SRAM), and the DRC deck runs on
  sampled windows.
- An existing release 1.4 build is laid out again once after this release,
  since every stage stamps the file that reads the grade's settings (review
  row R36); the result is byte-equal.
