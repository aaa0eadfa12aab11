Release 1.4
===========

Release 1.4 is commit ``92124ce``: release 1.3's function, outline, pins and
tile, with the top's clock distribution designed from its floorplan (the
tiles' ``clk_core`` pins on a trunk of their own, plan, Clock distribution)
and the top's hold repair free to use the kit's delay cells (run record
recovery-3). Before the runs we checked the free disk space (74 GB) and
removed only this project's old build folders. We cloned the commit into an
empty folder and ran ``make signoff``, then ``signoff run --release`` on the
tile and, after it, on the top, each with its own ``--out``, and then ``make
pins-against-release`` against release 1.3's hand-off folder, ``make
pins-against-release-fails``, ``make regs-proof`` and ``make
regs-proof-fails``. ``make signoff`` also wrote and read back the hand-off
views. Nothing was built before, and no file of the checkout was changed.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff`` (both levels to GDS, the whole sign-off runs,
       every own check, the views and their read-back)
     - every step passed: ``SIGNOFF PASS fjf_tile`` (29 passed, record 16
       of 16), ``SIGNOFF PASS pyramid_fjf`` (30 passed, goals 5 of 5, record
       16 of 16); ``make signoff: every level and every own check passed``
     - 35 min 9 s
   * - ``signoff run signoff/fjf_tile.toml --release``
     - ``SIGNOFF PASS fjf_tile: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels`` (record 16 of 16)
     - 10 min 42 s
   * - ``signoff run signoff/pyramid_fjf.toml --release``, after the tile's
     - ``SIGNOFF PASS pyramid_fjf: 30 passed; not applicable: lock, frozen,
       antenna, rebuilt``; levels passed on the tile's release run above
     - 19 min 57 s
   * - ``make pins-against-release``, ``pins-against-release-fails``,
       ``regs-proof``, ``regs-proof-fails``
     - all four passed (below)
     - 26 s

The lock check was not applicable in that checkout, which has no locked
copy beside it. In the working tree ``signoff lock`` passes. Each release
run draws its own mutants: the tile's left survivors 1, 11, 103, 107 and
109 (the listed ``load_read_word_hold``, ``pipeline_gate_reset``,
``l4_pass_reset``, ``load_start_stall`` and ``load_read_side_every_edge``),
the top's 15, 27, 92 and 103, each answered in ``tb/README.rst``, and both
met the bars.

The sign-off record (``runs/signoff.csv``) was written before the release
commit from a build of ``0d4583d``, whose layouts the release reproduces;
the top's power there adds eight tiles at the tile's own 4.70 mW to the
top's own 26.67 mW, as the top's run does. That build's top run failed only
on the record, which still held release 1.3's figures, and on the pending
row of the cell area goal, which nothing failed under any more; the release
commit updates both.

Before and after
----------------

Release 1.3's figures are from run record release-1.3. Area by origin is
``scripts/cell_count.py --area``; buffers by group are ``make
analysis-buffers`` at the placed stage; power by group is ``make
analysis-power``; hold cells by group are ``make analysis-hold`` (with the
fix of commit ``cd4bf27``, which counts the delay cells). The tile is
release 1.3's: its final DEF and its LEF are byte-equal to 1.3's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - power of the block, reference workload at TT (estimate)
     - 64.68 mW
     - 64.27 mW (goal 67.0)
   * - power of a tile
     - 4.70 mW
     - 4.70 mW
   * - power of the top's own logic and SRAMs
     - 27.07 mW
     - 26.67 mW
   * - the top: clock tree, registers, clock gates, combinational logic
     - 3.12, 3.38, 0.14, 0.23 mW
     - 2.56, 3.37, 0.14, 0.24 mW
   * - the top: hold and other repair buffers, SRAMs (Liberty part)
     - 1.10, 7.10 mW
     - 1.25, 7.10 mW
   * - cell area, tile
     - 3,177.9 um2
     - 3,177.9 um2 (goal 3,180)
   * - cell area, top
     - 3,905.3 um2 (goal 3,850, open)
     - 3,798.0 um2 (goal 3,850)
   * - top area: synthesis, scan swap, resizing, clock tree, hold, other
       repair (um2)
     - 2,583.0, 436.9, 63.2, 97.3, 91.4, 633.1
     - 2,581.7, 430.0, 59.2, 68.7, 38.3, 619.7
   * - top cells: synthesis, clock tree, hold, other repair
     - 16,136, 523, 1,127, 6,538
     - 16,124, 387, 531, 6,554
   * - the top's clock trees at the tree stage: buffers (area), levels of
       ``clk_core`` and ``clk_cfg``
     - 466 (87.1 um2) and 67 (11.3 um2); 14 and 11
     - 346 (64.0 um2) and 42 (7.1 um2), and 8 trunk buffers and a delay
       buffer for the tiles; 12 and 11
   * - the tiles' ``clk_core`` pins at the tree stage, SS (placement
       estimate)
     - 249 to 297 ps, six tiles behind delay buffers
     - the tiles' registers at 406 to 411 ps against the top's 413 ps, one
       delay buffer at the trunk's root
   * - hold cells of the top by group: tower and other ports, SRAM pins,
       functional, scan shift, between tiles and top
     - 428, 299, 317, 60, 23
     - 207, 185, 80, 18, 41
   * - hold-repair cells over the block
     - 3,151 (8 x 253 and 1,127)
     - 2,555 (8 x 253 and 531; goal 5,000)
   * - buffers of the top's placement repair
     - 5,454
     - 5,454 (goal 6,000)
   * - placement buffers by group: broadcast, fill buses, AXI, scan, other
       (besides 100 on the jet path, stall and reset, and 98 ties)
     - 1,137, 1,008, 1,449, 317, 1,345
     - the same (the placement is release 1.3's); 4,757 of the 5,356
       buffers are left in the routed layout
   * - setup slack, tile and top
     - +45.9 ps, +46.9 ps
     - +45.9 ps, +46.0 ps
   * - hold slack, tile and top
     - +7.9 ps, +10.1 ps
     - +7.9 ps, +9.6 ps
   * - clk_core skew over 28,232 flops, SS and FF (``flat-timing-top``)
     - 87.3 ps, 46.7 ps
     - 53.0 ps, 35.5 ps
   * - clock skew, tile and top, SS (``clock-check-*``)
     - 25.3 ps, 49.2 ps
     - 25.3 ps, 46.4 ps
   * - worst clock-tree pin slew at SS, tile and top (``clock-check-*``,
       limit 60 ps)
     - 44.6 ps, 55.0 ps (the jet FIFO's write gate output)
     - 44.6 ps, 55.3 ps (the same pin); the tile trunk's 52.2 ps at a
       crossing's input
   * - worst clock-tree pin slew at FF, top
     - not recorded
     - 47.1 ps (the same crossing's input)
   * - clock slew at the registers at TT (sign-off)
     - 33.5 ps, 31.7 ps
     - 33.5 ps, 34.9 ps
   * - sign-off's clock and port skew at the top
     - 46.3 ps, 18.8 ps
     - 43.0 ps, 22.0 ps
   * - static IR drop, tile (VDD, VSS)
     - 0.23%, 0.25%
     - 0.23%, 0.25%
   * - static IR drop, top (VDD, VSS)
     - 1.39%, 0.85%
     - 1.23%, 0.86%
   * - global route, tracks over the adjusted capacity (tile, top), first
       route and after repair
     - 492 and 395, 3 and 3
     - 492 and 395, 3 and 3
   * - global route, edges short of tracks at the end (tile, top)
     - 0, 0
     - 0, 0
   * - signal wire length, tile and top
     - 235,135 um, 566,990 um
     - 235,135 um, 579,932 um
   * - flat timing, stall and broadcast paths of all eight copies
     - +150.9 ps setup (stall, tile 5, SS), +39.9 ps hold (broadcast, tile
       5, FF)
     - +111.8 ps setup (stall, tile 3, SS), +43.8 ps hold (broadcast, tile
       5, FF)
   * - the top's views against the port budgets, worst setup and hold
     - +60.2 ps (``tower_a_valid``, SS), +28.2 ps (``axi_awaddr[2]``, FF)
     - +72.7 ps (``jet_ready``, SS), +33.1 ps (``axi_wvalid``, FF)
   * - the top's mean clock insertion at SS, ``clk_core`` and ``clk_cfg``
       (timing views)
     - 349.8 ps, 345.1 ps
     - 343.2 ps, 346.4 ps

The hold cells above are those that hold repair inserted. It also resized
158 existing buffers into delay cells (121 input port buffers and 37 of
other repair), which keep their names and count under their origin (review
row R31). The top's clock tree is smaller and shallower because the tree
builder no longer runs branches to the tiles. The wire is 2% longer, from the trunk and
the tree's changed leaves. The flat stall path lost 39 ps of setup at tile
3, with 111.8 ps left.

Own checks
----------

The own checks of ``make signoff``::

    clock check fjf_tile.func slow: 2967 registers, skew 25.3 ps ... (limit 100 ps)
    clock check fjf_tile.func slow: register  2965 pins, worst slew 44.6 ps ...
    clock check pyramid_fjf.func slow: 4894 registers, skew 46.4 ps ... (limit 100 ps)
    clock check pyramid_fjf.func slow: buffer     810 pins, worst slew 52.2 ps at tile_clock_sw/A
    clock check pyramid_fjf.func slow: gate       182 pins, worst slew 55.3 ps at u_output.u_jet_fifo.u_write_gate.u_icg/GCLK
    clock check pyramid_fjf.func fast: 4894 registers, skew 28.5 ps ... (limit 100 ps)
    clock check pyramid_fjf.func fast: buffer     810 pins, worst slew 47.1 ps at tile_clock_sw/A
    scan flush: 2 chains passed
    scan flush: 20 chains passed
    slvt_share: pyramid_fjf with its blocks: 0 SLVT of 177104 cells, 0.00% (limit 32%), 8 x fjf_tile; ...
    keepout: PASS: no cell, and no wire, via or pin shape on M1 M2 M3 M4 M5, enters the keep-out
    XCHECK PASS: 300 cycles with every control output known
    flat timing slow: clk_core skew 53.0 ps over 28232 flops, ... limit 100 ps
    flat timing fast: clk_core skew 35.5 ps over 28232 flops, ... limit 100 ps
    hold-repair cells over the block: 2555 (8 x 253 in the tile, 531 in the top), at most 5000
    buffers of the top's placement repair: 5454, at most 6000
    read timing ss: every budgeted port meets setup and hold
    read timing ff: every budgeted port meets setup and hold

The clock checks ran in both modes at SS and FF and passed at every pin.
``make mutant-open`` and ``make mutant-answers`` pass (CI runs the second).
The checks outside ``make signoff``::

    fjf_tile: outline 77.22 by 77.22 um and 310 pins (343 shapes) equal to .../fjf_tile/fjf_tile.lef
    pyramid_fjf: outline 358.56 by 287.28 um and 351 pins (420 shapes) equal to .../pyramid_fjf/pyramid_fjf.lef
    pyramid_fjf: 1 differences from build/handoff/pyramid_fjf/pyramid_fjf.lef
    the pin comparison rejects a moved pin, as it should
    regs-proof: the register block equals release 1.2's in both directions
    paired: NOT-EQUIVALENT (exit 1): unmatched-registers ...
    reset: NOT-EQUIVALENT (exit 1)
    the register block proof rejects the merged halo map write, as it should

Hand-off files
--------------

``make views`` wrote these into ``build/handoff/``. Their sizes and sums
were taken in that checkout after ``make signoff``, with ``stat`` and
``sha256sum``. The tile's files and the top's LEF are byte-equal to
release 1.3's, and ``make pins-against-release`` found both LEFs equal to
1.3's in outline and every pin shape. The top's GDS, timing views,
netlist, scan chain order and parasitics are new.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``fjf_tile/fjf_tile.func.sdc``
     - 4,523
     - ``5c56e40432b58c38075a6d0df85bee245f9227ec56d4fa47fc85761d0a553a6b``
   * - ``fjf_tile/fjf_tile.gds``
     - 42,839,590
     - ``ce22a8f78e5973fb23308e6927d030d334dfa27f53fd6a4f8d6067aaeb8f7a2b``
   * - ``fjf_tile/fjf_tile.lef``
     - 50,430
     - ``21babeb670694e346e6effa163be8be555c2444a361c062f59520edf9a2d4d92``
   * - ``fjf_tile/fjf_tile.scan_chains.txt``
     - 157,267
     - ``7fac3323313decebca393e85a8fceb48809cfdf0107f4c8181776240930c03f4``
   * - ``fjf_tile/fjf_tile.shift.sdc``
     - 1,754
     - ``e64cf0aee9e041c5792f4bd976c581eb6bae0750bdad24a52e2dfd007d366198``
   * - ``fjf_tile/fjf_tile.spef``
     - 23,296,255
     - ``9b83824a12d699baa7c7b1a6d879243084d0f3d6a61990ceb35cca7dcf99ec45``
   * - ``fjf_tile/fjf_tile.v``
     - 2,915,400
     - ``43d951c85f01bea1682c0d4e41aefe975d45b3e5bffa303992ef2308046f5577``
   * - ``fjf_tile/fjf_tile_ff.lib``
     - 832,690
     - ``6da7b46a843ab471052cc0ffe5c28da84da5968e0d432bfcb4c1eca977f599e6``
   * - ``fjf_tile/fjf_tile_ss.lib``
     - 852,810
     - ``db6e2516c1a48e4a2d488c6c3010287850ff8d059b9c9eb4b1a573eb9470c8a7``
   * - ``fjf_tile/fjf_tile_tt.lib``
     - 843,505
     - ``a3abadd9b82570b9689766a297cdacf57b74a1e7d7a5e4b4fb25661369445bd2``
   * - ``pyramid_fjf/pyramid_fjf.func.sdc``
     - 3,538
     - ``f697ebea416f4c84815d84ae37df09092ce87bfaed18a550122179c1a9f3c722``
   * - ``pyramid_fjf/pyramid_fjf.gds``
     - 101,272,954
     - ``3aa9c10479fbd9fd7febbdc6275cc470fb05cd49640684565c224b9f04a09fe1``
   * - ``pyramid_fjf/pyramid_fjf.lef``
     - 59,258
     - ``ecae8947bfad3f26a95870498a153336d38be2d758f89fd77282563715114a89``
   * - ``pyramid_fjf/pyramid_fjf.scan_chains.txt``
     - 253,991
     - ``07992751caff3f03ef34175b9e3f2bd2cab16571092b80b04338e91368635fff``
   * - ``pyramid_fjf/pyramid_fjf.shift.sdc``
     - 2,042
     - ``1047d5c79f89f89d10be4b0df5af6efa67e26f1b3b1bf6e9128ca5dee0c6bd60``
   * - ``pyramid_fjf/pyramid_fjf.v``
     - 3,042,997
     - ``796801a01c07335ee6ee17897f965fc2aee7951dae042e882304ff6ace978d35``
   * - ``pyramid_fjf/pyramid_fjf_ff.lib``
     - 993,444
     - ``faceaed7e1418f0f7f1d9233bfbfa677318efc54f3de08d95fca39a8a9bab399``
   * - ``pyramid_fjf/pyramid_fjf_ff.spef``
     - 29,870,119
     - ``0ee9e362ea4f998536fd2715af218ae52f61926f8b28142a04f2254f8aa3aaaa``
   * - ``pyramid_fjf/pyramid_fjf_ss.lib``
     - 1,001,684
     - ``4f2823552560d05a977e28c0e3011db86619ccd1fb8bcd35e27b18428130fbf0``
   * - ``pyramid_fjf/pyramid_fjf_ss.spef``
     - 29,870,072
     - ``4dcd54f3541ad4a50314dbf03761fb0a122d505543cf072b9375a01b43946f54``
   * - ``pyramid_fjf/pyramid_fjf_tt.lib``
     - 990,635
     - ``a37bc73e9615e37fb232d7abdb06caabb6ec053a3860ad2e9279a29d699ca915``
   * - ``pyramid_fjf/pyramid_fjf_tt.spef``
     - 29,870,122
     - ``a22786e9422ee8afecc3cbcb3fe5dd29293cbfb8e2d639d9b2cd530da78b302c``

After the release
-----------------

Two commits follow the release. ``cd4bf27`` makes ``make analysis-hold``
count the delay cells. ``9c54450`` names each tile's crossing in the
settings and stops the clock tree stage when the tiles' pins lie at
distances from their crossings that differ by over 1 um (review row R30).
Its clock tree, route, ECO and final stages, run from this release's placed
top, gave a final DEF byte-equal to the release's, and with tile 7 named
for the south-west crossing the stage stopped (44.9 to 52.2 um).

Open at this release
--------------------

- The tile's global route still keeps 395 tracks over its adjusted capacity
  (a quarter of each layer held back), with no edge short of tracks, and
  detailed routing is clean at both levels.
- ``clk_cfg`` keeps the tree builder's tree; the trunk of run record
  recovery-3's first try was not taken for it (plan, Clock distribution).
- ``load_start_stall`` is caught only by the bank-load bench's check of the
  buffer's read schedule inside the tile; at the tile's ports it changes
  nothing. The proofs of ``seed_row_clock_inverted`` and the compactor's
  ring register rest on their proof modules' assumptions, as
  ``tb/README.rst`` gives.
- The delay cells that the top's hold repair now uses are excluded by the
  kit's settings for pin access on older routers. The router left them
  clean, and sign-off's DRC passed on its sampled windows; the rest of the
  GDS was not checked by a deck.
- Power and IR drop are estimates: the SRAMs have typical-only views and an
  assumed 2 mW each. The DRC deck ran on 36 of the tile's 64 and 209 of the
  top's 1,044 windows.
