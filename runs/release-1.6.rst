Release 1.6
===========

Release 1.6 is commit ``cef64a0``: release 1.4's design laid out again with
spare cells for metal-only ECOs at both levels (plan, Spare cells; run
record spares-1), now the block's main design, and its 1.25 GHz grade
built on it. Before the runs we checked the free disk space (68 GB) and
removed only this project's old build folders. We cloned the commit into an
empty folder and ran, one after the other: ``make signoff``, ``signoff run
--release`` on ``signoff/fjf_tile.toml`` and then on
``signoff/pyramid_fjf.toml``, ``make signoff-1g25``, and ``signoff run
--release`` on ``signoff/fjf_tile_1g25.toml`` and then on
``signoff/pyramid_fjf_1g25.toml``, each release run with its own
``--out``. Then ``make pins-against-release`` and ``make GRADE=1g25
pins-against-release`` against release 1.4's hand-off folder, ``make
pins-against-release-fails`` and ``make cell-count``. Nothing was built
before, and no file of the checkout was changed. Every step ran with 4
threads (8 for detailed routing) on the same machine. No run was lost.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff``
     - every step passed: ``SIGNOFF PASS fjf_tile: 29 passed``, ``SIGNOFF
       PASS pyramid_fjf: 30 passed``; ``make signoff: every level and every
       own check passed``
     - 36 min 12 s
   * - ``signoff run signoff/fjf_tile.toml --release``
     - ``SIGNOFF PASS fjf_tile: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels`` (record 16 of 16)
     - 7 min 51 s
   * - ``signoff run signoff/pyramid_fjf.toml --release``, after the tile's
     - ``SIGNOFF PASS pyramid_fjf: 30 passed; not applicable: lock, frozen,
       antenna, rebuilt`` (levels 1 of 1, goals 5 of 5, record 16 of 16)
     - 15 min 49 s
   * - ``make signoff-1g25``
     - every step passed: ``SIGNOFF PASS fjf_tile_1g25: 30 passed; not
       applicable: lock, antenna, rebuilt, levels``, ``SIGNOFF PASS
       pyramid_fjf_1g25: 31 passed; not applicable: lock, antenna,
       rebuilt``; ``make signoff: every level and every own check passed``
     - 35 min 12 s
   * - ``signoff run signoff/fjf_tile_1g25.toml --release``
     - ``SIGNOFF PASS fjf_tile_1g25: 30 passed; not applicable: lock,
       antenna, rebuilt, levels`` (frozen 12 of 12, record 16 of 16)
     - 8 min 42 s
   * - ``signoff run signoff/pyramid_fjf_1g25.toml --release``, after the
       tile's
     - ``SIGNOFF PASS pyramid_fjf_1g25: 31 passed; not applicable: lock,
       antenna, rebuilt`` (frozen 5 of 5, levels 1 of 1, record 16 of 16)
     - 16 min 44 s
   * - ``pins-against-release`` (both designs), ``pins-against-release-fails``,
       ``cell-count``
     - all passed (below)
     - 24 s

The lock check was not applicable in the clone, which has no locked copy
beside it; in the working tree ``signoff lock`` passes. Each release run
draws its own mutants: the tile's left survivors 1, 11, 103, 107 and 109,
the top's 15, 27, 92 and 103, and both met the bars. Survivor 109
(``read_side`` loaded on every edge) is the listed ``load_read_side_every_edge``,
and every survivor is answered in ``tb/README.rst``.

The final DEFs of the clone are byte-equal to those of the working tree's
build that gave the figures of run record spares-1 (try 5) and the recorded
sign-off rows. Both hand-off LEFs are byte-equal to release 1.4's, so the
pins are unchanged (``make pins-against-release`` against release 1.4's
hand-off)::

    fjf_tile: outline 77.22 by 77.22 um and 310 pins (343 shapes) equal to /var/cache/r14b-build/handoff/fjf_tile/fjf_tile.lef
    pyramid_fjf: outline 358.56 by 287.28 um and 351 pins (420 shapes) equal to /var/cache/r14b-build/handoff/pyramid_fjf/pyramid_fjf.lef

The grade's LEFs gave the same lines, and ``pins-against-release-fails``
rejected a top LEF with ``axi_araddr[0]`` moved by a track. Release 1.4's
hand-off folder is that of its own release build.

Release 1.6 against release 1.4
-------------------------------

Release 1.4's figures are from its release build (run record release-1.4),
flat timing and clock slews on OpenROAD's extraction from run record
spares-1's comparison on that build. Area by origin is
``scripts/cell_count.py --area``, power by group the sign-off power check's
split at TT on the reference workload.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.6
   * - setup, tile, ``func`` at SS, TT, FF
     - +45.9, +158.4, +178.9 ps
     - +73.2, +156.6, +178.3 ps
   * - hold, tile, ``func`` at SS, TT, FF
     - +7.9, +9.3, +9.5 ps
     - +11.7, +10.6, +12.3 ps
   * - setup and hold, tile, ``shift`` at SS
     - +5,605.9 ps, +7.9 ps
     - +5,547.6 ps, +11.7 ps
   * - setup, top, ``func`` at SS, TT, FF
     - +46.0, +146.4, +199.3 ps
     - +39.2, +139.3, +192.8 ps
   * - hold, top, ``func`` at SS, TT, FF
     - +35.3, +19.9, +9.6 ps
     - +17.9, +9.5, +6.1 ps
   * - setup and hold, top, ``shift`` at SS
     - +1,737.5 ps, +35.3 ps
     - +1,756.4 ps, +17.9 ps
   * - the flow's last figures against sign-off's (setup SS, hold SS, hold
       FF; ``scripts/slack_compare.py``)
     - router's extraction: tile -15.3, +0.5, +0.2 ps; top -0.2, -0.6,
       -0.2 ps from sign-off's
     - OpenROAD's: tile +0.0, -0.5, -0.1 ps; top -2.2, -0.0, -0.0 ps (the
       router's read the tile's setup 8.1 ps low)
   * - flat stall setup (SS) and hold (FF), all eight tiles, OpenROAD's
       extraction
     - +120.3 ps (tile 3), +124.6 ps
     - +149.3 ps (tile 3), +86.9 ps (tile 7)
   * - flat broadcast setup (SS) and hold (FF)
     - +206.1 ps, +37.5 ps (tile 5)
     - +213.0 ps (tile 5), +32.6 ps (tile 1)
   * - flat ``shift``: scan paths into and out of the tiles, SS setup and FF
       hold
     - not timed
     - +5,560.6 ps (tile 2 ``scan_out``), +35.9 ps (tile 6 ``scan_in``)
   * - ``clk_core`` skew over the hierarchy, SS and FF
     - 53.0 ps, 35.5 ps over 28,232 flops
     - 64.0 ps, 41.2 ps over 28,528 flops (limit 100)
   * - worst clock-tree pin slew at SS, tile and top, OpenROAD's and the
       router's extraction
     - tile 43.8 and 44.6 ps; top 58.5 ps (``tile_clock_sw/A``) and 55.3 ps
     - tile 46.7 and 48.7 ps; top 55.1 and 55.2 ps (jet FIFO read gate);
       ``tile_clock_sw/A`` 31.7 ps (limit 60)
   * - spare groups and cells, tile and top
     - none
     - 16 groups, 272 cells; 20 groups, 340 cells
   * - spares by master, each group
     - 
     - 2 SDFHx1, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2, XOR2x1, XNOR2x1, 2
       AO22x1, 2 INVx2, BUFx4, TIEHIx1, TIELOx1 (all LVT), 2.17 um2
   * - spares' area, tile and top
     - 
     - 34.8 um2 (1.09%), 43.5 um2 (1.12%)
   * - farthest register from a whole group, tile and top
     - 
     - 19.7 um; 46.8 um, 88.1 um for the reset tree's flops
   * - cell area, tile and top
     - 3,177.9 and 3,798.0 um2 (goals 3,180 and 3,850)
     - 3,182.2 and 3,883.1 um2 (goals 3,214.8 and 3,893.5)
   * - tile area: synthesis, scan swap, resizing, spares, clock tree, hold,
       other repair (um2)
     - 2,680.5, 228.6, 125.0, 0, 36.1, 19.3, 88.3
     - 2,678.7, 226.6, 123.2, 34.8, 29.6, 12.0, 77.0
   * - top area: synthesis, scan swap, resizing, spares, clock tree, hold,
       other repair (um2)
     - 2,581.7, 430.0, 59.2, 0, 68.7, 38.3, 619.7
     - 2,585.5, 429.9, 62.0, 43.4, 100.8, 58.4, 602.6
   * - top cells: synthesis, spares, clock tree, hold, other repair
     - 16,124, 0, 387, 531, 6,554
     - 16,156, 340, 502, 889, 6,375
   * - hold-repair cells over the block, placement buffers of the top
     - 2,555, 5,454
     - 2,049 (8 x 145 and 889), 5,425 (goals 5,000 and 6,000)
   * - power of the block, reference workload at TT (estimate)
     - 64.27 mW
     - 65.28 mW (goal 67.0)
   * - power of a tile: clock, registers, logic, tower buffer, leakage
     - 4.70 mW: 1.26, 0.72, 0.35, 2.37, 0.14
     - 4.73 mW: 1.27, 0.75, 0.34, 2.37, 0.14
   * - the top's own: clock, registers, logic, leakage
     - 2.91, 3.37, 1.28, 0.79 mW
     - 3.64, 3.44, 1.25, 0.79 mW
   * - macros of the top (eight tiles and the SRAMs)
     - 56.71 mW
     - 56.95 mW
   * - static IR drop on VDD, tile and top
     - 0.25%, 1.23%
     - 0.25%, 1.54% (limits 1.0% and 2.0%)
   * - global route: tracks over the adjusted capacity, edges short of
       tracks, tile and top
     - 492 and 3, none
     - 551 and 1, none
   * - signal wire length, tile and top
     - 235,135 um, 579,932 um
     - 232,514 um, 571,098 um
   * - detailed-route and DRC violations
     - 0
     - 0 at both levels (DRC on sampled windows)
   * - the top's views against the port budgets, worst setup and hold
     - +72.7 ps (``jet_ready``, SS), +33.1 ps (``axi_wvalid``, FF)
     - +53.7 ps (``tower_b_valid``, SS), +15.8 ps (``axi_arvalid``, FF)
   * - the top's mean clock insertion at SS and FF, ``clk_core`` (timing
       views)
     - 343.2, 211.9 ps
     - 342.0, 212.7 ps

The tile's setup rose by 27 ps on its new placement around the FIXED
groups; we did not trace that gain to one cause. The top lost 6.8 ps of setup and
3.5 ps of hold at FF; its tree grew by 115 cells (the spare flops are
sinks of it, and the new sink set gave a different tree), which also
raised the top's clock power by 0.73 mW and the flat skew by 11 ps. The
top's drop rose to 1.54%, still under its 2.0% share.

The grade on release 1.6
------------------------

``make signoff-1g25`` built the grade on release 1.6 in ``build/1g25``
(the main design rebuilt in ``build/1g25/base``). The trunk stage found the
south-west hub in the main design and made no split. The flavour stage
made 147 of the tile's cells LVT, and 56 of the top's LVT and 38 SLVT, and
left every spare and dont_touch cell as it was (none lay on a path under
its margin). Sign-off's frozen check found nothing added, removed, moved or
routed again at either level (tile 147 and top 94 cells resized).

.. list-table::
   :header-rows: 1

   * - figure
     - grade on release 1.4 (release 1.5)
     - grade on release 1.6
   * - setup, tile, ``func`` at SS, TT, FF
     - +21.0, +132.4, +151.4 ps
     - +15.9, +130.1, +151.0 ps
   * - hold, tile, ``func`` at SS, TT, FF
     - +9.3, +10.2, +9.5 ps
     - +11.7, +11.0, +11.8 ps
   * - setup, top, ``func`` at SS, TT, FF
     - +15.7, +115.7, +162.6 ps
     - +13.7, +117.2, +160.1 ps
   * - hold, top, ``func`` at SS, TT, FF
     - +35.3, +19.9, +9.6 ps
     - +17.9, +9.5, +6.1 ps
   * - flat stall setup (SS), broadcast hold (FF), OpenROAD's extraction
     - +24.8 ps (router's), +43.7 ps
     - +60.4 ps (tile 3), +32.6 ps (tile 1)
   * - ``clk_core`` skew over the hierarchy, SS and FF
     - 51.9 ps, 34.7 ps
     - 64.0 ps, 41.3 ps (limit 90)
   * - worst clock-tree pin slew at SS, tile and top (OpenROAD's)
     - 43.8 ps, 55.3 ps
     - 46.7 ps, 55.1 ps (limit 57)
   * - SLVT share, top alone and with its tiles
     - 0.53%, 0.07%
     - 0.16%, 0.02% (limit 32%)
   * - cell area, tile and top
     - 3,177.9 and 3,798.3 um2
     - 3,182.2 and 3,883.1 um2 (limits 3,375 and 4,088)
   * - power of the block, reference workload at TT (SRAMs at 2.2 mW)
     - 70.96 mW
     - 72.04 mW (limit 74.4); a tile 5.22 mW
   * - static IR drop on VDD, tile and top
     - 0.27%, 1.37%
     - 0.28%, 1.71% (limits 1.0% and 2.0%)
   * - LEFs against the base's (``pins-against-base``)
     - equal to release 1.4's
     - equal: 310 and 351 pins

The grade's setup is 5.1 ps lower in the tile and 2.0 ps lower at the top
than release 1.5's grade, with fewer cells changed (241 against 416).

Before the release, the grade top's recording run had no sign-off report of
the grade's tile, from which the top adds the tiles' power, and read 30.26
mW. That power row was left at release 1.5's 70.94 mW, which the release
run's 72.04 mW met within the record's 2%. After the runs, the rows of
``runs/signoff.csv`` for all four configurations were set to the figures of
these release runs (nine rows changed, the largest the grade tile's setup
from +21.0 to +15.9 ps and the grade top's power).

Hand-off
--------

The views of ``build/handoff`` were read back by ``make read-views`` in
``make signoff``. The spare lists are written by ``scripts/spare_list.py``
from the final DEFs (integration notes, Spare cells). Sizes in bytes and
SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``fjf_tile/fjf_tile.func.sdc``
     - 4,523
     - ``5c56e40432b58c38075a6d0df85bee245f9227ec56d4fa47fc85761d0a553a6b``
   * - ``fjf_tile/fjf_tile.gds``
     - 41,982,814
     - ``303e96edcc2ea4fd4b229227f907d28a5032a85bd8fa0e9cd70f5728fb8c137a``
   * - ``fjf_tile/fjf_tile.lef``
     - 50,430
     - ``21babeb670694e346e6effa163be8be555c2444a361c062f59520edf9a2d4d92``
   * - ``fjf_tile/fjf_tile.scan_chains.txt``
     - 157,267
     - ``81d9c42c5434c87cae0f59531d7581a90cdca2ef34f5a6e4d5effafd70ce87a5``
   * - ``fjf_tile/fjf_tile.shift.sdc``
     - 1,754
     - ``e64cf0aee9e041c5792f4bd976c581eb6bae0750bdad24a52e2dfd007d366198``
   * - ``fjf_tile/fjf_tile.spares.csv``
     - 34,076
     - ``48c1258016709a972db9a6f3bc0f230d40112495162637950bcb64451a797e96``
   * - ``fjf_tile/fjf_tile.spef``
     - 23,118,233
     - ``8eefc0896164af74209569d2f952f3a36e34b83ac4e13fedb46faa4f81dc80da``
   * - ``fjf_tile/fjf_tile.v``
     - 2,926,613
     - ``98ee2568808ddba7bb6845d0fb8660c22edac4045b57c29a4b098865df63fcb2``
   * - ``fjf_tile/fjf_tile_ff.lib``
     - 834,326
     - ``30c545e39a222256fbb044df698079a50b95e288b862af0be0d2a0e6fd57163e``
   * - ``fjf_tile/fjf_tile_ss.lib``
     - 860,037
     - ``27d6e0e56dcdbda1a987a122479250d9c3053a77b0ae9096bfd2cc0572388b23``
   * - ``fjf_tile/fjf_tile_tt.lib``
     - 849,431
     - ``6dc28eef96173118457d7b985e0dfd540f8c0843884fe34fa3d67dbbe3565bf3``
   * - ``pyramid_fjf/pyramid_fjf.func.sdc``
     - 3,538
     - ``f697ebea416f4c84815d84ae37df09092ce87bfaed18a550122179c1a9f3c722``
   * - ``pyramid_fjf/pyramid_fjf.gds``
     - 100,101,894
     - ``0e9beecf48b716e6d93ff35d8b5e8172b5b34483ee541c731eb2219a11053afd``
   * - ``pyramid_fjf/pyramid_fjf.lef``
     - 59,258
     - ``ecae8947bfad3f26a95870498a153336d38be2d758f89fd77282563715114a89``
   * - ``pyramid_fjf/pyramid_fjf.scan_chains.txt``
     - 253,991
     - ``81e97d700b19172d26400a8be6bb2f9b596c389e2396f51528e7831a9c1f16d9``
   * - ``pyramid_fjf/pyramid_fjf.shift.sdc``
     - 2,042
     - ``1047d5c79f89f89d10be4b0df5af6efa67e26f1b3b1bf6e9128ca5dee0c6bd60``
   * - ``pyramid_fjf/pyramid_fjf.spares.csv``
     - 43,929
     - ``ca57cfc2c7712370d256ec574b2b791f8fa1f9fc80dfcc364a047853dcdaad95``
   * - ``pyramid_fjf/pyramid_fjf.v``
     - 3,111,262
     - ``dd39055d0852ff0e64e5964861389625d13417e53446f6b33f7a3fd0a34221b0``
   * - ``pyramid_fjf/pyramid_fjf_ff.lib``
     - 992,155
     - ``d52acb0da7e391d26928ea738eca5bc2f440fe8bef69bf7981c124cdc2320c1c``
   * - ``pyramid_fjf/pyramid_fjf_ff.spef``
     - 29,896,510
     - ``3984cfcdf76e8037ed3dfeaa44cc1bd6ca5afc564f7295c652a5b3f91029f1da``
   * - ``pyramid_fjf/pyramid_fjf_ss.lib``
     - 993,955
     - ``9d7fbd2933c49edecf3f8983a210b5eff5c973a177faf8d538b08883054228da``
   * - ``pyramid_fjf/pyramid_fjf_ss.spef``
     - 29,896,466
     - ``e55bf9b56ca3636f86129d517bf206827ceff714fdc075bc8bff63be661e073a``
   * - ``pyramid_fjf/pyramid_fjf_tt.lib``
     - 989,755
     - ``437a2b7059c965d4e5711677b345c2fff7d4571582112aab48b6ad6373005a29``
   * - ``pyramid_fjf/pyramid_fjf_tt.spef``
     - 29,896,466
     - ``fa6bf10407b7c2d91d2fba8eb55741f082b472b78364ebe08a4b308a875e1e0d``

Not checked or open
-------------------

- The hand-off SPEFs are the router's extraction, as in release 1.4;
  sign-off, the clock checks and flat timing read OpenROAD's.
- Power and drop are estimates (SRAMs at 2 mW, 2.2 mW in the grade), DRC
  ran on sampled windows, and crosstalk was not analysed.
- Review rows R42, R44 and part of R45 stay open (design review).
- Release 1.4 and release 1.5 were not rebuilt in this run; they build
  from their commits (README).
