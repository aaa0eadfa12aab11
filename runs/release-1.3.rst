Release 1.3
===========

Release 1.3 is commit ``be6ed31``: release 1.2's function on the same
outline, with the register block's settings beside their readers, the halo
map written without a merge (review row R28), the clock-path slew limited
to 60 ps in every SDC and met by both trees, hold mended on the routed
extraction at the top, the top's pins frozen, and both surviving mutants
answered (run record recovery-2). Before the runs we checked the free disk
space (85 GB) and removed only this project's old build folders. We cloned
the commit into an empty folder and ran ``make signoff``, then ``signoff
run --release`` on the tile and, after it, on the top, each with its own
``--out``. ``make signoff`` also wrote and read back the hand-off views.
Nothing was built before, and no file of the checkout was changed.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff`` (both levels to GDS, the whole sign-off runs,
       every own check, the views and their read-back)
     - every step passed but ``signoff-top``: ``SIGNOFF PASS fjf_tile``
       (29 passed, record 16 of 16), ``SIGNOFF OPEN pyramid_fjf`` (29
       passed, record 16 of 16; open: goals, the cell area listed in
       ``tb/pending``); ``make signoff`` therefore ends with ``FAILED:
       signoff-top``
     - 31 min 35 s
   * - ``signoff run signoff/fjf_tile.toml --release``
     - ``SIGNOFF PASS fjf_tile: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels`` (record 16 of 16)
     - 8 min 31 s
   * - ``signoff run signoff/pyramid_fjf.toml --release``, after the tile's
     - ``SIGNOFF FAIL pyramid_fjf: 29 passed; failed: goals; not applicable:
       lock, frozen, antenna, rebuilt``. Goals fails on the listed cell area,
       since a release run allows nothing open; levels passed on the tile's
       release run above, and record passed 16 of 16
     - 17 min 33 s

The lock check was not applicable in that checkout, which has no locked
copy beside it. In the working tree ``signoff lock`` passes. The sign-off
record (``runs/signoff.csv``) was written before the release commit from
the builds of ``a24255d`` (tile) and ``c81cc8a`` (top), whose layouts the
release reproduces; the top's power there adds eight tiles at the tile's
own 4.70 mW to the top's own 27.07 mW, as the top's run does.

Before and after
----------------

Release 1.2's figures are from run record release-1.2, and its area by
origin and buffer groups from its layouts rebuilt from ``77352bc``
(identical figures). Area by origin is ``scripts/cell_count.py --area``;
buffers by group are ``make analysis-buffers`` at the placed stage; power by
group is ``make analysis-power``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - power of the block, reference workload at TT (estimate)
     - 64.03 mW
     - 64.68 mW (goal 67.0)
   * - power of a tile
     - 4.70 mW
     - 4.70 mW
   * - power of the top's own logic and SRAMs
     - 26.42 mW
     - 27.07 mW
   * - clock trees (tile, top)
     - 1.22, 2.44 mW
     - 1.16, 3.12 mW
   * - registers (tile, top)
     - 0.67, 3.36 mW
     - 0.73, 3.38 mW
   * - clock gates (tile, top)
     - 0.11, 0.15 mW
     - 0.11, 0.14 mW
   * - combinational logic (tile, top)
     - 0.26, 0.25 mW
     - 0.27, 0.23 mW
   * - hold and other repair buffers (tile, top)
     - 0.08, 1.11 mW
     - 0.08, 1.10 mW
   * - SRAMs, Liberty part (tile, top)
     - 0.37, 7.11 mW
     - 0.37, 7.10 mW
   * - cell area, tile
     - 3,161.3 um2
     - 3,177.9 um2 (goal 3,180)
   * - cell area, top
     - 3,962.2 um2
     - 3,905.3 um2 (goal 3,850, open)
   * - tile area: synthesis, scan swap, resizing, clock tree, hold, other
       repair (um2)
     - 2,684.3, 224.4, 101.7, 38.8, 17.3, 94.6
     - 2,680.5, 228.6, 125.0, 36.1, 19.3, 88.3
   * - top area: synthesis, scan swap, resizing, clock tree, hold, other
       repair (um2)
     - 2,596.3, 427.7, 63.1, 68.3, 141.2, 665.2
     - 2,583.0, 436.9, 63.2, 97.3, 91.4, 633.1
   * - top cells: synthesis, clock tree, hold, other repair
     - 16,219, 339, 1,721, 7,158
     - 16,136, 523, 1,127, 6,538
   * - hold-repair cells over the block
     - 3,489 (8 x 221 and 1,721)
     - 3,151 (8 x 253 and 1,127; goal 5,000)
   * - buffers of the top's placement repair
     - 5,698
     - 5,454 (goal 6,000)
   * - placement buffers by group: broadcast, fill buses, AXI, scan, other
       (jet path, stall and reset 98 and 100)
     - 1,109, 1,010, 1,650, 296, 1,438
     - 1,137, 1,008, 1,449, 317, 1,345
   * - of the AXI group: register block to feeders, to the list SRAMs
     - 669, 293
     - 501, 340
   * - setup slack, tile and top
     - +79.5 ps, +37.9 ps
     - +45.9 ps, +46.9 ps
   * - hold slack, tile and top
     - +12.2 ps, +7.1 ps
     - +7.9 ps, +10.1 ps
   * - clk_core skew over 28,232 flops, SS and FF (``flat-timing-top``)
     - 72.5 ps, 37.7 ps
     - 87.3 ps, 46.7 ps
   * - clock skew, tile and top, SS (``clock-check-*``)
     - 18.3 ps, 65.5 ps
     - 25.3 ps, 49.2 ps
   * - worst clock-tree pin slew at SS, tile and top (``clock-check-*``,
       limit 60 ps)
     - not limited; up to 104.3 ps at the top (``u_list2``'s gate clock)
     - 44.6 ps (a register), 55.0 ps (the jet FIFO's write gate output);
       the top's buffers 47.6 ps
   * - clock slew at the registers at TT (sign-off)
     - 34.5 ps, 42.7 ps
     - 33.5 ps, 31.7 ps
   * - static IR drop, tile (VDD, VSS)
     - 0.33%, 0.36%
     - 0.23%, 0.25%
   * - static IR drop, top (VDD, VSS)
     - 0.99%, 0.99%
     - 1.39%, 0.85%
   * - global route, tracks over the adjusted capacity (tile, top), first
       route and after repair
     - 952 and 789, 746 and 587
     - 492 and 395, 3 and 3
   * - global route, edges short of tracks at the end (tile, top)
     - 0, 0 (the top's 20th round left 13, its last none)
     - 0, 0
   * - signal wire length, tile and top
     - 238,379 um, 626,311 um
     - 235,135 um, 566,990 um
   * - flat timing, stall and broadcast paths of all eight copies
     - +82.2 ps setup (stall, tile 5, SS), +49.4 ps hold (broadcast, tile
       5, FF)
     - +150.9 ps setup (stall, tile 5, SS), +39.9 ps hold (broadcast, tile
       5, FF)
   * - the top's views against the port budgets, worst setup and hold
     - +45.8 ps (``tower_a_valid``, SS), +27.5 ps (``axi_wstrb[0]``, FF)
     - +60.2 ps (``tower_a_valid``, SS), +28.2 ps (``axi_awaddr[2]``, FF)

The top's clock tree is larger (523 cells against 339, 3.12 mW against
2.44) because the tree builder reads the slew limit. With the limit kept
from it, the tree took 413 buffers and the top 3,859.5 um2, but 23 clock
pins stayed over 60 ps (run record recovery-2). The top's VDD drop rose to 1.39%, at a clock buffer of the
east strip (``clkbuf_9_0_0_clk_core``), within the 2.0% share. The tile's
setup slack fell to +45.9 ps, as its tree now also meets the limit.

Own checks
----------

The own checks of ``make signoff``::

    clock check fjf_tile.func slow: 2967 registers, skew 25.3 ps ... (limit 100 ps)
    clock check fjf_tile.func slow: register  2965 pins, worst slew 44.6 ps ...
    clock check pyramid_fjf.func slow: 4894 registers, skew 49.2 ps ... (limit 100 ps)
    clock check pyramid_fjf.func slow: gate       182 pins, worst slew 55.0 ps at u_output.u_jet_fifo.u_write_gate.u_icg/GCLK
    clock check pyramid_fjf.func fast: 4894 registers, skew 47.4 ps ... (limit 100 ps)
    scan flush: 2 chains passed
    scan flush: 20 chains passed
    slvt_share: pyramid_fjf with its blocks: 0 SLVT of 177832 cells, 0.00% (limit 32%), 8 x fjf_tile
    keepout: PASS: no cell, and no wire, via or pin shape on M1 M2 M3 M4 M5, enters the keep-out
    XCHECK PASS: 300 cycles with every control output known
    flat timing slow: clk_core skew 87.3 ps over 28232 flops, ... limit 100 ps
    flat timing fast: clk_core skew 46.7 ps over 28232 flops, ... limit 100 ps
    hold-repair cells over the block: 3151 (8 x 253 in the tile, 1127 in the top), at most 5000
    buffers of the top's placement repair: 5454, at most 6000
    read timing ss: every budgeted port meets setup and hold
    read timing ff: every budgeted port meets setup and hold

The clock checks ran in both modes at SS and FF and passed at every pin.
``make mutant-open`` and ``make mutant-answers`` pass (CI runs the second);
``make clock-check-fails`` rejects a weak leaf buffer (156.9 ps over the
limit), a flop outside the tree and an SDC without the limit.

Hand-off files
--------------

``make views`` wrote these into ``build/handoff/``. Their sizes and sums
were taken in that checkout after ``make signoff``, with ``stat`` and
``sha256sum``. The tile's LEF is byte-equal to release 1.2's; the top's
pins moved (integration notes, Pins).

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
     - 100,870,056
     - ``6cc6afa4db2db85bd7e44a603ea07742608988420a8e920e833dd186d5aa06c9``
   * - ``pyramid_fjf/pyramid_fjf.lef``
     - 59,258
     - ``ecae8947bfad3f26a95870498a153336d38be2d758f89fd77282563715114a89``
   * - ``pyramid_fjf/pyramid_fjf.scan_chains.txt``
     - 253,991
     - ``51923dd844bc87484f3aa5371a39cafeb9b1473df3d6a58955b7bb5a222b6195``
   * - ``pyramid_fjf/pyramid_fjf.shift.sdc``
     - 2,042
     - ``1047d5c79f89f89d10be4b0df5af6efa67e26f1b3b1bf6e9128ca5dee0c6bd60``
   * - ``pyramid_fjf/pyramid_fjf.v``
     - 3,108,011
     - ``1fb0574ddcf23949f09b5595d91e239347c64be6357a7d3e96cf921285080091``
   * - ``pyramid_fjf/pyramid_fjf_ff.lib``
     - 1,009,490
     - ``0c4fb0b0f4ece55b1a19549c5735a340abe94927453abc6b8e51f3ed7129df91``
   * - ``pyramid_fjf/pyramid_fjf_ff.spef``
     - 29,718,533
     - ``6bb7dc0e3699c49f2e8fa7e377dc09a3bc4015a597c56c6516238dd6dcb8873e``
   * - ``pyramid_fjf/pyramid_fjf_ss.lib``
     - 1,009,805
     - ``a507a9f62f1a8a9aedac3e40fb3f1a40c6f139732887e62d3627b0c58a4c03fc``
   * - ``pyramid_fjf/pyramid_fjf_ss.spef``
     - 29,718,487
     - ``8db1e7150d197d3e4207069f12158e7d009a52c6d92ea82d34a824aeafd08111``
   * - ``pyramid_fjf/pyramid_fjf_tt.lib``
     - 1,004,164
     - ``0e472deb75af722854943b2923b4fd39203ae7f6adc10bd56b41f6a127c4473d``
   * - ``pyramid_fjf/pyramid_fjf_tt.spef``
     - 29,718,533
     - ``9922607857da8bd2b77d3cfc2730b99d4c7eba8aa4ba2381dad80423dc3e438b``

Open at this release
--------------------

- The top's cell area goal: 3,905.3 um2 against 3,850 (``tb/pending``, run
  record recovery-2 for the tries and what limits it). The top's sign-off
  is therefore ``SIGNOFF OPEN``, its release run fails on the open item,
  and ``make signoff`` ends failed on that one step. Release 1.3 is not
  signed off at the top.
- The top's pins stand elsewhere than in release 1.2 (301 of 349), as 1.2's
  stood elsewhere than in 1.1; from this release the flow takes them from a
  frozen table.
- The tile's global route still keeps 395 tracks over its adjusted capacity
  (a quarter of each layer held back), with no edge short of tracks, and
  detailed routing is clean at both levels.
- The top's mutant check of this release left one survivor that no earlier
  check had: the compactor's ``intake_ring`` loaded on every edge. It was
  answered after the release commit by a proof (commit ``67d106b``, with
  its planted bad input), which rests on the ring SRAMs holding their data
  after a cycle without a read, as the gated wrappers make them.
- ``load_start_stall`` is caught only by the bank-load bench's check of the
  buffer's read schedule inside the tile; at the tile's ports it changes
  nothing. The proof of ``seed_row_clock_inverted`` rests on the proof
  module's assumptions (inputs change on the rising edge only, one common
  start state, the clock-gate model), as ``tb/README.rst`` gives.
- Power and IR drop are estimates: the SRAMs have typical-only views and an
  assumed 2 mW each. The DRC deck ran on 36 of the tile's 64 and 209 of the
  top's 1,044 windows.
