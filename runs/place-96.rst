Both levels placed at 96 entries
================================

The first synthesis gave 14,618 cells a tile at 80 entries, well below the
planned 26,000, because the crossbar maps into compact AO cells. We set
``ENTRIES`` to 96, the top of the accepted range and the nearest to 26,000,
and placed both levels again (``make place-tile``, ``make place-top``, four
threads, commit ``134099f`` with the fill repeater and the X3 stage of
``d32d464``).

.. list-table::
   :header-rows: 1

   * - level
     - entries
     - cells (synthesis)
     - WNS at SS (placed)
     - TNS
   * - ``fjf_tile``
     - 80
     - 14,618
     - +59 ps
     - 0
   * - ``fjf_tile``
     - 96
     - 18,006
     - +54 ps
     - 0
   * - ``pyramid_fjf``
     - 80
     - 11,307 (with 14 instances)
     - -79 ps
     - -1.44 ns
   * - ``pyramid_fjf``
     - 96
     - 14,877 (with 14 instances)
     - -347 ps
     - -31.3 ns

The tile kept its margin: the worst path is still the ring-sum adder from
L4 to X1, and the 96-to-1 select from L3 to L4 stays behind it.

At the top the fill-bus and result paths that failed at 80 entries are met
now that the fill repeater and the X3 stage register them in the centre. What
fails instead is the feeders' halo collection, which doubled with the halo
(32 slots a side). Nearly every failing endpoint is a collector register::

    u_feeders.map_slot[36] -> u_feeders.u_side_a.g_collect[12].held[0]   -346.7 ps
    endpoints failing by group: map_slot -> side A collectors 93,
    map_slot -> side B 65, side B s2_data -> collectors 94, side A 35

The path is short in logic (a 3-bit slot compare and a 6-to-1 select) and
long in wire: each ``s2_data`` bit fans out to 32 collectors spread over the
west strip, and one ``map_slot`` register feeds both sides. The fix is in the
RTL: a one-hot slot select decoded when the halo map is taken, one copy a
side, and a registered copy of the stage that feeds the collectors.
