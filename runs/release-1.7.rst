Release 1.7
===========

Release 1.7 is commit ``4c4ef07``: trailer bit 62 flags an event with a
saturated seed or ring sum in any of its jet words (interface note,
Saturated jet flag), made as a metal-only ECO on release 1.6's routed top
from its spare cells (plan, Trailer flag by metal-only ECO). The tile and
release 1.6's top are unchanged and signed off in the same runs. Before the
runs we checked the free disk space (51 GB, 47 GB when they started) and
removed only this project's old build folders. We cloned the commit into an
empty folder and ran, one after the other: ``make signoff``, ``signoff run
--release`` on ``signoff/fjf_tile.toml`` and then on
``signoff/pyramid_fjf_eco.toml``, ``make signoff-1g25``, and ``signoff run
--release`` on ``signoff/fjf_tile_1g25.toml`` and then on
``signoff/pyramid_fjf_1g25_eco.toml``, each release run with its own
``--out``. Then ``make pins-against-release`` and ``make GRADE=1g25
pins-against-release`` against release 1.4's hand-off folder, ``make
pins-against-release-fails`` and ``make cell-count``. Nothing was built
before, and no file of the checkout was changed. Every step ran with 4
threads (8 for detailed routing and the ECO stage) on the same machine.
No run was lost.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff``
     - every step passed: ``SIGNOFF PASS fjf_tile: 29 passed``, ``SIGNOFF
       PASS pyramid_fjf: 30 passed``, ``SIGNOFF PASS pyramid_fjf_eco: 31
       passed; not applicable: lock, antenna, rebuilt``; ``make signoff:
       every level and every own check passed``
     - 57 min 55 s
   * - ``signoff run signoff/fjf_tile.toml --release``
     - ``SIGNOFF PASS fjf_tile: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels`` (faults 4 of 4, record 16 of 16)
     - 8 min 38 s
   * - ``signoff run signoff/pyramid_fjf_eco.toml --release``, after the
       tile's
     - ``SIGNOFF PASS pyramid_fjf_eco: 31 passed; not applicable: lock,
       antenna, rebuilt`` (frozen 8 of 8, goals 10 of 10, faults 3 of 3,
       levels 1 of 1, record 16 of 16)
     - 17 min 36 s
   * - ``make signoff-1g25``
     - every step passed: ``SIGNOFF PASS fjf_tile_1g25: 30 passed``,
       ``SIGNOFF PASS pyramid_fjf_1g25: 31 passed``, ``SIGNOFF PASS
       pyramid_fjf_1g25_eco: 31 passed; not applicable: lock, antenna,
       rebuilt``; ``make signoff: every level and every own check passed``
     - 61 min 2 s
   * - ``signoff run signoff/fjf_tile_1g25.toml --release``
     - ``SIGNOFF PASS fjf_tile_1g25: 30 passed; not applicable: lock,
       antenna, rebuilt, levels`` (frozen 12 of 12, record 16 of 16)
     - 8 min 19 s
   * - ``signoff run signoff/pyramid_fjf_1g25_eco.toml --release``, after
       the tile's
     - ``SIGNOFF PASS pyramid_fjf_1g25_eco: 31 passed; not applicable:
       lock, antenna, rebuilt`` (frozen 8 of 8, goals 10 of 10, faults 3 of
       3, levels 1 of 1, record 16 of 16)
     - 16 min 14 s
   * - ``pins-against-release`` (both designs), ``pins-against-release-fails``,
       ``cell-count``
     - all passed (below)
     - 28 s

The lock check was not applicable in the clone, which has no locked copy
beside it; in the working tree ``signoff lock`` passes. ``make signoff`` now
runs, besides release 1.6's checks of both levels, the ECO's build and
sign-off run and every own check of the top on the ECO layout:
``eco-wires`` and ``eco-checks-fail``, ``spares-eco``, ``eq-final-eco`` and
``eq-eco-fails``, ``clock-check-eco``, ``scan-flush-eco``,
``slvt-share-eco``, ``keepout-eco``, ``xcheck-eco-rtl``,
``xcheck-eco-synth``, ``xcheck-eco-final`` and ``flat-timing-eco``. Each
release run draws its own mutants, the ECO's from the patched copy: the
tile's left survivors 1, 11, 103, 107 and 109 and the ECO's 15, 27, 92 and
103, as in release 1.6, and every survivor is answered in
``tb/README.rst``. No mutant of the ECO's draw touched the new flag; the
patched bench caught five flag mutants made by hand (bit 62 stuck at 0, no
clear by the trailer, no clear by a core reset, no seed term, no ring term),
and the sixth, the ``count_jet`` term, changes nothing at the ports.

The change
----------

The stage takes group ``spare_east_0_2``, east of the jet FIFO (136.1 um of
wire to the signals and the load, against 335.0 um for the next free
group), and wires eight of its cells. Places are lower-left corners in um.

.. list-table::
   :header-rows: 1

   * - spare
     - master
     - place
     - pins
   * - ``or0``
     - ``OR2x2_ASAP7_75t_L``
     - 332.586, 164.430
     - A seed_full, B ring_full, Y saturated
   * - ``ao0``
     - ``AO22x1_ASAP7_75t_L``
     - 331.992, 163.350
     - A1 write, A2 saturated, B1 and B2 flag, Y flag_set
   * - ``nand0``
     - ``NAND2x1_ASAP7_75t_L``
     - 332.586, 163.620
     - A write, B trailer, Y no_trailer_write
   * - ``and0``
     - ``AND2x2_ASAP7_75t_L``
     - 331.614, 164.430
     - A running, B no_trailer_write, Y flag_kept
   * - ``nand1``
     - ``NAND2x1_ASAP7_75t_L``
     - 332.100, 163.080
     - A flag_kept, B flag_set, Y flag_next_n
   * - ``flop0``
     - ``SDFHx1_ASAP7_75t_L``
     - 331.560, 163.890
     - D flag_next_n, QN flag, SI ``_01044_``, SE ``net66316``, CLK on
       ``clknet_leaf_77_clk_core`` as before
   * - ``ao1``
     - ``AO22x1_ASAP7_75t_L``
     - 331.992, 164.700
     - A1 flag, A2 trailer, B1 and B2 on the group's TIELO, Y flag_out
   * - ``buf0``
     - ``BUFx4_ASAP7_75t_L``
     - 331.560, 163.620
     - A flag_out, Y trailer_flag to the jet FIFO's ``wdata_in[62]``

The design signals are ``write`` (``net65931``, the FIFO's ``wen_in``),
``trailer``, ``seed_full`` and ``ring_full`` (``net65907``, ``net67563``
and ``net65969``, its ``wdata_in`` bits 63, 27 and 13) and ``running``
(``net67668``, ``core_reset_n`` on the reset tree), 19.0 to 26.2 um from
the group at their nearest pins. The flop joins chain 2 between
``u_output.u_fifo_control.read_addr[4]`` and ``read_addr[5]`` with 42.5 um
of link, and chain 2 grows to 1505 flops. The hand-off spare list marks
these eight and the group's TIELO cell ``in use``.

Sign-off's frozen check found 0 changes in base layers, placement, clock
tree, pins, pin order, outline, M8 and M9, and counted 0 cells added,
removed, resized or moved and 17 nets routed again, the goal's bound.
``make eco-wires`` found the components (186,553, fill included), the 351
pins and both supply nets as in release 1.6, every other net's wires
unchanged, no ECO wire or patch on M1, and these wires and vias (the nine
nets of release 1.6 before, and the 17 nets after):

====== ============ =========== ========== =========
layer  wire before  wire after  vias up    vias up
       (um)         (um)        before     after
====== ============ =========== ========== =========
M1     0.0          0.0         69         78
M2     21.0         26.8        85         98
M3     60.8         71.3        21         34
M4     38.5         44.0        12         28
M5     52.9         78.9        8          28
M6     12.0         160.0       4          6
M7     33.7         34.4        0          0
total  218.8        415.4       199        272
====== ============ =========== ========== =========

The new wires carry 61 patches (M2 21, M3 2, M4 11, M5 27). Each net of the
change, with its pins and wire before and after and the worst slack of a
path through it (func, on OpenROAD's extraction, from the stage's report):

========================== ===== ===== ======= ======= ========= ========
net                        pins  pins  wire    wire    setup SS  hold FF
                           1.6   1.7   1.6 um  1.7 um  (ps)      (ps)
========================== ===== ===== ======= ======= ========= ========
``_01044_`` (scan in)      3     3     3.7     23.9    444.9     23.9
``net60977`` (old tie)     2     1     7.3     0.0     untimed   untimed
``net65907`` (trailer)     7     9     42.2    63.9    203.6     87.9
``net65931`` (write)       5     7     21.6    46.6    198.0     46.1
``net65969`` (bit 13)      2     3     61.8    89.3    152.9     53.7
``net66316`` (scan enable) 17    18    22.8    44.4    600.3     241.7
``net67563`` (bit 27)      2     3     23.5    39.6    157.4     59.1
``net67668`` (reset)       19    20    28.5    51.7    395.0     116.3
``spare_east_0_2_low``     34    16    7.4     4.7     untimed   untimed
``eco_flag``               0     5     0.0     24.6    641.8     6.9
``eco_flag_kept``          0     2     0.0     1.5     249.6     118.7
``eco_flag_next_n``        0     2     0.0     1.2     152.9     43.0
``eco_flag_out``           0     2     0.0     1.8     208.0     6.9
``eco_flag_set``           0     2     0.0     0.2     152.9     43.0
``eco_no_trailer_write``   0     2     0.0     1.9     249.6     123.4
``eco_saturated``          0     2     0.0     1.6     152.9     138.4
``eco_trailer_flag``       0     2     0.0     18.5    208.0     6.9
========================== ===== ===== ======= ======= ========= ========

The worst new path is +152.9 ps of setup at SS into the flop and +6.9 ps of
hold at FF into the jet FIFO's ``wdata_in[62]``, whose 50 ps hold is why
``buf0`` is there (plan, Trailer flag by metal-only ECO). ``eq-final-eco``
proved the ECO netlist equal to the patched RTL (``Verdict: EQUIVALENT``),
and ``eq-eco-fails`` saw the proof reject a copy that writes the flag into
jet words (``NOT-EQUIVALENT``). The scan flush passed through all 20 chains
of the ECO netlist (``1504, 1504, 1505, 375`` at the top).

Release 1.7 against release 1.6
-------------------------------

The top's figures. Release 1.6's are those of its release run (run record
release-1.6); release 1.7's are the ECO's ``signoff run --release`` (and the same in ``make signoff``). The tile is the
same layout in both and gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup, func, SS / TT / FF
     - +39.2 / +139.3 / +192.8 ps
     - +41.0 / +136.9 / +193.1 ps
   * - hold, func, SS / TT / FF
     - +17.9 / +9.5 / +6.1 ps
     - +17.9 / +9.5 / +6.1 ps
   * - setup, shift, SS / TT / FF
     - +1,756.4 / +1,816.1 / +1,849.4 ps
     - +1,756.4 / +1,816.1 / +1,849.4 ps
   * - hold, shift, SS / TT / FF
     - +17.9 / +9.5 / +6.1 ps
     - +17.9 / +9.5 / +6.1 ps
   * - flat ``clk_core`` skew, SS / FF
     - 64.0 / 41.2 ps
     - 64.0 / 41.2 ps
   * - flat stall setup, SS (tile 3)
     - +149.3 ps
     - +149.3 ps
   * - flat broadcast hold, FF (tile 1)
     - +32.6 ps
     - +32.6 ps
   * - flat shift, setup SS / hold FF
     - +5,560.6 ps (tile 2 ``scan_out``) / +35.9 ps (tile 6 ``scan_in``)
     - +5,560.3 ps / +35.4 ps (same pins)
   * - worst clock pin slew, SS, OpenROAD's extraction
     - 55.1 ps (jet FIFO read gate's GCLK)
     - 55.2 ps (same pin)
   * - power, reference workload
     - 65.28 mW
     - 65.28 mW
   * - static IR drop
     - 1.54%
     - 1.54% (10.8 mV)
   * - cell area
     - 3,883.1 um2
     - 3,883.1 um2 (no cell added)
   * - hold-repair cells over the block
     - 2,049
     - 2,049 (no cell added)
   * - wire
     - 571,098 um
     - 571,295 um (+197 um)

The flat, clock and cell figures are those of ``make signoff`` on the
clone, which ran the same checks on release 1.6's top and on the ECO in one
build. The clock pin that reads 0.1 ps more is the jet FIFO's read gate,
beside which the change's wires pass, and the shift hold into tile 6 lost
0.5 ps the same way. No clock net was routed again.

The 1.25 GHz grade
------------------

``make signoff-1g25`` built the grade on the main design of the same
checkout and ran the same ECO stage on the grade's top of release 1.6. It
took the same group, spares, taps and chain link and routed the same 17
nets; sign-off's frozen check found 0 changes (0 cells added, removed,
resized or moved, 17 nets routed again). Figures of the grade's ECO, with
release 1.6's grade top (run record release-1.6) in brackets: setup +15.1
ps (+13.7) and hold +6.1 ps (+6.1) at sign-off; new paths +64.7 ps of setup
at SS and +6.9 ps of hold at FF in the stage's report; power 72.04 mW
(72.04, limit 74.4); IR drop 1.71%; worst clock pin slew 55.1 ps at SS
(limit 57); flat ``clk_core`` skew 64.0 and 41.3 ps (limit 90), every flat
stall, broadcast and scan path met; SLVT 0.16% of the top's cells and 0.02%
with the tiles.

``make GRADE=1g25 eco-masks`` compared the two ECO layouts::

    eco masks: 186553 and 186553 cells, 366 of another master, 0 placed otherwise, 0 in one layout only
    eco masks: pins: 0 of 351 differ
    eco masks: specialnets: 0 of 2 differ
    eco masks: nets: 6 of 24773 differ, first _01044_ net65907 net65931 net65969 net66316
    eco masks: the layouts differ from V1 up

Release 1.6's two tops have the same wires (0 of 24,765 nets differ, only
the 366 cells of the grade's flavours), so the six nets are the change's:
the scan input, the trailer, write-enable, bit 13 and bit 27 taps and the
scan enable, which the router laid by their paths' slack, and the slacks differ at
1.25 GHz. One set of masks from V1 up therefore does not serve both bins;
they share every layer but for these six nets. A route without timing,
tried before the release, left one net (the scan enable) differing by one
via beside cells of the other flavour and cost 3.5 to 3.8 ps of setup at SS
at both levels, so it was not taken (design review R60).

Hand-off files
--------------

``make views`` of the release's ``make signoff`` wrote these to
``build/handoff`` (the top's from the ECO's database); ``read-views`` read
the top's back and passed (+53.7 ps setup at ``tower_b_valid``, SS, +15.8
ps hold at ``axi_arvalid``, FF, as in release 1.6). Both LEFs are
byte-equal to release 1.4's and 1.6's, and ``make pins-against-release``
against release 1.4's hand-off folder gave, for the main design and for
the grade::

    fjf_tile: outline 77.22 by 77.22 um and 310 pins (343 shapes) equal to /var/cache/r14b-build/handoff/fjf_tile/fjf_tile.lef
    pyramid_fjf: outline 358.56 by 287.28 um and 351 pins (420 shapes) equal to /var/cache/r14b-build/handoff/pyramid_fjf/pyramid_fjf.lef

``pins-against-release-fails`` rejected a top LEF with ``axi_araddr[0]``
moved by a track, and ``make cell-count`` gave 2,049 hold-repair cells (8 x
145 and 889) and 5,425 placement buffers, both goals met. The SPEFs of a
level are one OpenROAD extraction, the same at each corner.

=========================================== ============ ================================================================
file                                        bytes        SHA-256
=========================================== ============ ================================================================
``fjf_tile/fjf_tile.func.sdc``              4,523        5c56e40432b58c38075a6d0df85bee245f9227ec56d4fa47fc85761d0a553a6b
``fjf_tile/fjf_tile.gds``                   41,982,814   303e96edcc2ea4fd4b229227f907d28a5032a85bd8fa0e9cd70f5728fb8c137a
``fjf_tile/fjf_tile.lef``                   50,430       21babeb670694e346e6effa163be8be555c2444a361c062f59520edf9a2d4d92
``fjf_tile/fjf_tile.scan_chains.txt``       157,267      81d9c42c5434c87cae0f59531d7581a90cdca2ef34f5a6e4d5effafd70ce87a5
``fjf_tile/fjf_tile.shift.sdc``             1,754        e64cf0aee9e041c5792f4bd976c581eb6bae0750bdad24a52e2dfd007d366198
``fjf_tile/fjf_tile.spares.csv``            35,442       c7630703d4234c874ccfb52808da1bcb9a24a04c73a30780badeb81082104740
``fjf_tile/fjf_tile.v``                     2,926,613    98ee2568808ddba7bb6845d0fb8660c22edac4045b57c29a4b098865df63fcb2
``fjf_tile/fjf_tile_ff.lib``                834,326      30c545e39a222256fbb044df698079a50b95e288b862af0be0d2a0e6fd57163e
``fjf_tile/fjf_tile_ff.spef``               57,898,372   032f58d6bec7b2ca08c72d2242069793560950329e05c96ec2099fa03dabd3db
``fjf_tile/fjf_tile_ss.lib``                860,037      27d6e0e56dcdbda1a987a122479250d9c3053a77b0ae9096bfd2cc0572388b23
``fjf_tile/fjf_tile_ss.spef``               57,898,372   032f58d6bec7b2ca08c72d2242069793560950329e05c96ec2099fa03dabd3db
``fjf_tile/fjf_tile_tt.lib``                849,431      6dc28eef96173118457d7b985e0dfd540f8c0843884fe34fa3d67dbbe3565bf3
``fjf_tile/fjf_tile_tt.spef``               57,898,372   032f58d6bec7b2ca08c72d2242069793560950329e05c96ec2099fa03dabd3db
``pyramid_fjf/pyramid_fjf.func.sdc``        3,538        f697ebea416f4c84815d84ae37df09092ce87bfaed18a550122179c1a9f3c722
``pyramid_fjf/pyramid_fjf.gds``             100,110,828  735cd0bd505c58d762df411b5c2d885e1e3a1785fd1d243683d44457ec2ff33f
``pyramid_fjf/pyramid_fjf.lef``             59,258       ecae8947bfad3f26a95870498a153336d38be2d758f89fd77282563715114a89
``pyramid_fjf/pyramid_fjf.scan_chains.txt`` 254,014      c6b35747a24fa72cca1795698f0c44d6984146cd9ec2fcd645701ae5484dd962
``pyramid_fjf/pyramid_fjf.shift.sdc``       2,042        1047d5c79f89f89d10be4b0df5af6efa67e26f1b3b1bf6e9128ca5dee0c6bd60
``pyramid_fjf/pyramid_fjf.spares.csv``      45,586       e38e116ef8056fa10df6fef91f30b4e5496d4c4f96907a52570ddeb348ded755
``pyramid_fjf/pyramid_fjf.v``               3,111,490    d62b77005a00ea97d1c0dceec6556abb378cf4f3de2738f6865489dfd59dc847
``pyramid_fjf/pyramid_fjf_ff.lib``          992,132      dd49f2d37690bb069f8475e3ca58c32d8a18f4292d3a4b776f83fc2e9df90f32
``pyramid_fjf/pyramid_fjf_ff.spef``         56,808,412   d51e74fefe6ab2eb59f3db2f57ea9579a9088721857e6f33e2d8bc6ad88afa26
``pyramid_fjf/pyramid_fjf_ss.lib``          993,967      a8170057c65550fac7aa1e4d480cfa2a9c96aec0e3f0f8b4a3a2a6b5df98e2e7
``pyramid_fjf/pyramid_fjf_ss.spef``         56,808,412   d51e74fefe6ab2eb59f3db2f57ea9579a9088721857e6f33e2d8bc6ad88afa26
``pyramid_fjf/pyramid_fjf_tt.lib``          990,601      074d31635ebb5e4ce38d10c4d35b500de9451953c65ecdfdc6cea8f55fd644c7
``pyramid_fjf/pyramid_fjf_tt.spef``         56,808,412   d51e74fefe6ab2eb59f3db2f57ea9579a9088721857e6f33e2d8bc6ad88afa26
=========================================== ============ ================================================================

What was not run or stays open
------------------------------

- Power and IR drop are estimates, with each SRAM at an assumed 2 mW (2.2
  mW in the grade); DRC ran on sampled windows of each GDS; crosstalk was
  not analysed.
- The top's timing views are written on the router's extraction, while the
  hand-off SPEFs are OpenROAD's (integration notes, Parasitics).
- The two bins do not share their metal masks for 6 of the change's 17
  nets (design review R60).
- R42, R44 and the part of R45 that recomputes the spare areas stay open
  from release 1.6.
