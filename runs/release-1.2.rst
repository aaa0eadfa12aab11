Release 1.2
===========

Release 1.2 is commit ``d302e07``: release 1.1's function built anew at
both levels, with the power and area recovery of run records
recovery-analysis and recovery-1. We cloned the commit into an empty folder
and ran ``make signoff``, then ``signoff run --release`` on the tile and on
the top (side by side, each with its own ``--out``). ``make signoff`` also
wrote and read back the hand-off views. Nothing was built before, and no
file of the checkout was changed.

The RTL of the roll-up commit ``268f757`` is byte-equal to the patched copy
that ``make`` builds from ``86c78a6`` (``diff -r`` of that copy's
``build/eco/src/rtl`` against ``rtl/`` of ``268f757`` printed nothing).
Since then only the three SRAM wrappers changed, and the testbench, model
and cases are the locked ones.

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
     - 38 min 57 s
   * - ``signoff run signoff/fjf_tile.toml --release`` (second run)
     - ``SIGNOFF PASS fjf_tile: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels``
     - 20 min 13 s
   * - ``signoff run signoff/pyramid_fjf.toml --release`` (second run)
     - ``SIGNOFF FAIL pyramid_fjf: 28 passed; failed: levels, goals``. Goals
       fails on the listed cell area, since a release run allows nothing
       open. Levels read the tile's first release run (below), not the
       second
     - 27 min 48 s

The first release runs of both levels, side by side, filled the disk: every
item of their faults check failed with "No space left on device" while
copying the project (tile: 28 passed, failed faults, 17 min 7 s; top: 28
passed, failed goals and faults, 25 min). Folders of earlier sessions were
removed and both runs were made again, as above. The top's second run took
the tile's verdict from the first tile run's report, which had failed, so
its levels check failed too; it was not run a third time, because its goals
check fails in any release run while the cell area goal is open.

The lock check was not applicable in that checkout, which has no locked
copy beside it. In the working tree ``signoff lock`` passes.

Before and after
----------------

Release 1.1's figures are from run records release-1.1 and
recovery-analysis (its layouts rebuilt from ``86c78a6``); the top of 1.1 is
the ECO's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power of the block, reference workload at TT
     - 124.54 mW
     - 64.03 mW (goal 118.0)
   * - power of a tile
     - 10.36 mW
     - 4.70 mW
   * - power of the top's own logic and SRAMs
     - 41.69 mW
     - 26.42 mW
   * - SRAMs, Liberty part (tile, top)
     - 6.19, 22.06 mW
     - 0.37, 7.11 mW
   * - clock trees (tile, top)
     - 0.98, 2.82 mW
     - 1.22, 2.44 mW
   * - registers (tile, top)
     - 0.69, 3.25 mW
     - 0.67, 3.36 mW
   * - clock gates (tile, top)
     - 0.14, 0.10 mW
     - 0.11, 0.15 mW
   * - combinational logic (tile, top)
     - 0.23, 0.19 mW
     - 0.26, 0.25 mW
   * - hold and other repair buffers (tile, top)
     - 0.14, 1.27 mW
     - 0.08, 1.11 mW
   * - cell area, tile
     - 3,246.6 um2
     - 3,161.3 um2 (goal 3,180)
   * - cell area, top
     - 4,263.0 um2
     - 3,962.2 um2 (goal 3,850, open)
   * - tile cells: synthesis, clock tree, hold, other repair
     - 17,858, 109, 1,406, 1,164
     - 18,000, 168, 221, 852
   * - top cells: synthesis, clock tree, hold, other repair
     - 15,898, 466, 3,775, 9,316 (1.0's top; the ECO added 635)
     - 16,219, 339, 1,721, 7,158
   * - hold-repair cells over the block
     - 15,023
     - 3,489 (goal 5,000)
   * - buffers of the top's placement repair, left after routing
     - 11,755, 7,560
     - 5,698, 4,982 (goal 6,000)
   * - setup slack, tile and top
     - +60.0 ps, +25.2 ps
     - +79.5 ps, +37.9 ps
   * - hold slack, tile and top
     - +12.4 ps, +11.2 ps
     - +12.2 ps, +7.1 ps
   * - clk_core skew over 28,232 flops, SS and FF
     - 73.9 ps, 38.3 ps
     - 72.5 ps, 37.7 ps
   * - clock skew in the top, SS and FF (``clock-check-top``)
     - 59.0 ps, 54.3 ps
     - 65.5 ps, 49.4 ps
   * - clock slew at the registers at TT, tile and top (sign-off)
     - 44.4 ps at the top
     - 34.5 ps, 42.7 ps
   * - static IR drop, tile (VDD, VSS)
     - 0.64%, 0.63%
     - 0.33%, 0.36%
   * - static IR drop, top (VDD, VSS)
     - 1.17%, 1.62%
     - 0.99%, 0.99%
   * - signal wire length, tile and top
     - 215,779 um, 653,552 um
     - 238,379 um, 626,311 um
   * - flat timing, worst stall or broadcast setup and hold
     - +120.9 ps, +72.6 ps
     - +82.2 ps (stall, tile 5, SS), +49.4 ps (broadcast, tile 5, FF)
   * - the top's views against the port budgets, worst setup and hold
     - +44.9 ps (``jet_ready``, SS), +42.6 ps (FF)
     - +45.8 ps (``tower_a_valid``, SS), +27.5 ps (``axi_wstrb[0]``, FF)

The power splits come from ``scripts/power_groups.py`` on the sign-off runs'
``power/instances.tsv``; each level's figure adds the 2 mW assumed for each
SRAM. The tile's clock tree drew more (1.22 mW, 168 cells against 109): it
now also drives the two SRAM gates, and its leaves follow a placement
without the placement repair's buffers. In the top, the SRAM clock gates'
own clock input sees up to 104.3 ps of slew at SS (``clock-check-top``,
``u_list2``'s gate), where the macro pin's buffer saw 44 ps; the sign-off
clock check, at the registers' pins at TT, passes.

Own checks
----------

The own checks of ``make signoff``::

    clock check fjf_tile.func slow: 2967 registers, skew 18.3 ps ... (limit 100 ps)
    clock check pyramid_fjf.func slow: 4894 registers, skew 65.5 ps ... (limit 100 ps)
    clock check pyramid_fjf.func fast: 4894 registers, skew 49.4 ps ... (limit 100 ps)
    scan flush: 2 chains passed
    scan flush: 20 chains passed
    slvt_share: pyramid_fjf with its blocks: 0 SLVT of 179385 cells, 0.00% (limit 32%), 8 x fjf_tile
    keepout: PASS: no cell, and no wire, via or pin shape on M1 M2 M3 M4 M5, enters the keep-out
    XCHECK PASS: 300 cycles with every control output known
    flat timing slow: clk_core skew 72.5 ps over 28232 flops, ... limit 100 ps
    flat timing fast: clk_core skew 37.7 ps over 28232 flops, ... limit 100 ps
    hold-repair cells over the block: 3489 (8 x 221 in the tile, 1721 in the top), at most 5000
    buffers of the top's placement repair: 5698, at most 6000
    read timing ss: every budgeted port meets setup and hold
    read timing ff: every budgeted port meets setup and hold

The four-state check passed on the RTL and on both levels' synthesized and
final netlists, and every stall and broadcast path of the eight copies met
at SS and FF.

Hand-off files
--------------

``make views`` wrote these into ``build/handoff/``. Their sizes and sums
were taken in that checkout after ``make signoff``, with ``stat`` and
``sha256sum``.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``fjf_tile/fjf_tile.func.sdc``
     - 4,427
     - ``7cde6410ce88eb24ff98e08afc2aeec37ca797639470e8aa282171a20f155470``
   * - ``fjf_tile/fjf_tile.gds``
     - 44,383,508
     - ``9f3dc66c1621ca411c8932b30cca4a6c52407888527c176cdf4808fd927074a9``
   * - ``fjf_tile/fjf_tile.lef``
     - 50,430
     - ``21babeb670694e346e6effa163be8be555c2444a361c062f59520edf9a2d4d92``
   * - ``fjf_tile/fjf_tile.scan_chains.txt``
     - 157,267
     - ``f1140863a76e548aeb540939180cdf693f91ee09ba45556417f538d33a1ecee7``
   * - ``fjf_tile/fjf_tile.shift.sdc``
     - 1,658
     - ``f2446f8ebee2ada0e55196c7898113cc51fc91dc38bf2498ca8102919dfecce2``
   * - ``fjf_tile/fjf_tile.spef``
     - 23,587,760
     - ``bf92c32c09d59200c8f5df6fd7938a13420ee389b4df0b23bd14d55f8bb45a80``
   * - ``fjf_tile/fjf_tile.v``
     - 2,920,450
     - ``9ce7ae639185553696a1bf8b84181a19c4f3acd5b5e38bfe33b6d6f28b9caad4``
   * - ``fjf_tile/fjf_tile_ff.lib``
     - 815,389
     - ``2707847087410ea7816adb7674558066bd96ee67677db91b2895b3ed8c825379``
   * - ``fjf_tile/fjf_tile_ss.lib``
     - 828,703
     - ``53d3ffb7c886ae779980dc75eb69b5355e018e6a78998a679656acd132a1c3f7``
   * - ``fjf_tile/fjf_tile_tt.lib``
     - 821,306
     - ``aa7b319f1315f394169860bc6bd22485c93a868e3f93e917bab2d6433a4628e4``
   * - ``pyramid_fjf/pyramid_fjf.func.sdc``
     - 3,442
     - ``f0ab458591e7a3a34dd5f36a8c79ce1d0ffa6cd29ac8a73f6494059a5d78d15b``
   * - ``pyramid_fjf/pyramid_fjf.gds``
     - 108,403,292
     - ``9b3b46a2006dd3398b6527ccbb583220d1823479cfd991c5dc117ee4424b744c``
   * - ``pyramid_fjf/pyramid_fjf.lef``
     - 59,260
     - ``9c089e98214a841864409cbe708244d2c6cdf37a1650dc1dbf729dc1380f304d``
   * - ``pyramid_fjf/pyramid_fjf.scan_chains.txt``
     - 253,991
     - ``2b3febeb1853ea67d7d02b619f54e4c967413c840c0b3cb74a792e85dd1e2299``
   * - ``pyramid_fjf/pyramid_fjf.shift.sdc``
     - 1,946
     - ``1872f45d4b2728c800f9dbd072a12f1a42a585713dd47c841d31f7a99fb4abf2``
   * - ``pyramid_fjf/pyramid_fjf.v``
     - 3,197,674
     - ``2ad9da98814eff1ebdbfd627b9c8a3d7fb93be6f46dad7f505a4bf810571cb40``
   * - ``pyramid_fjf/pyramid_fjf_ff.lib``
     - 1,007,150
     - ``358f793f5416882f584926c8c204f3c381071f3a2733931358550ec98794cb28``
   * - ``pyramid_fjf/pyramid_fjf_ff.spef``
     - 32,809,692
     - ``dfa097ae02535dcdad355c8d9e7c3f363fb109a7e5d8183096e3c03a1a557020``
   * - ``pyramid_fjf/pyramid_fjf_ss.lib``
     - 1,003,844
     - ``636da911c07a51717f880e3046ebed365f18b2da2c5b747c7ea2103e3edd13fc``
   * - ``pyramid_fjf/pyramid_fjf_ss.spef``
     - 32,809,645
     - ``bef2906617d856818eb59d79cc9d151d39622e662f678da2bb5462969b57be85``
   * - ``pyramid_fjf/pyramid_fjf_tt.lib``
     - 1,009,522
     - ``9441d8f22b8d9b6a4d4a4faac1b3f08562f2294965be13980e85d0598c8ca612``
   * - ``pyramid_fjf/pyramid_fjf_tt.spef``
     - 32,809,694
     - ``03e25670775da4ff68138d6bfe7ae9c374b37575bfe7dd9d132b1529131fb05c``

Open at this release
--------------------

- The top's cell area goal: 3,962.2 um2 against 3,850 (``tb/pending``, run
  record recovery-1 for the tries and what limits it). The top's sign-off
  is therefore ``SIGNOFF OPEN``, its release run fails on the open item, and
  ``make signoff`` ends failed on that one step. Release 1.2 is not signed
  off at the top.
- The two surviving mutants without a catching test or a finished proof
  (``make mutant-open``), as in releases 1.0 and 1.1.
- The top's global route left 13 edges short of tracks (760 tracks over),
  which detailed routing cleared with no violation; release 1.1 had none.
- Power and IR drop are estimates: the SRAMs have typical-only views and an
  assumed 2 mW each. The DRC deck ran on 36 of the tile's 64 and 209 of the
  top's 1,044 windows.
