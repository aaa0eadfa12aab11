Runs
====

One row for each stage of a run that decided something. Setup figures (WNS,
TNS) are at SS and hold is the worst of SS and FF, in ps. Before the clock
tree the clock is ideal. Global-route figures are on estimated wires, later
ones on extracted wires. Overflow counts the tracks above the router's
adjusted capacity, at the first route (before release 1.2 no edge was
over its full capacity; the top of recovery-1 had 13 such edges in a
late round of global route, none at its end, and detailed routing was
clean). Area is
the design area with the tower buffer.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `tile-route-1 <tile-route-1.rst>`_
     - 8_stitch
     - -12.3
     - -20.0
     - -10.0
     -
     -
     - 2794
   * - tile-route-1
     - 9_cts
     - 38.7
     - 0
     - 15.1
     -
     -
     - 2997
   * - tile-route-1
     - 10_global_route
     - 27.5
     - 0
     - 15.0
     - 419
     -
     - 3006
   * - tile-route-1
     - 13_final
     - 43.1
     - 0
     - 9.0
     -
     - 0
     - 3006
   * - `tile-route-2 <tile-route-2.rst>`_
     - 8_stitch
     - -12.3
     - -20.0
     - -1.5
     -
     -
     - 2819
   * - tile-route-2
     - 9_cts
     - 51.3
     - 0
     - 15.1
     -
     -
     - 2949
   * - tile-route-2
     - 10_global_route
     - 59.4
     - 0
     - 15.0
     - 324
     -
     - 3008
   * - tile-route-2
     - 13_final
     - 58.4
     - 0
     - 13.8
     -
     - 0
     - 3008
   * - `tile-signoff-1 <tile-signoff-1.rst>`_
     - sign-off
     - 66.3
     - 0
     - 13.6
     -
     - 0
     - 3008
   * - `place-96 <place-96.rst>`_ (tile, 80 entries)
     - 7_detail_place
     - 59
     - 0
     -
     -
     -
     - 2794
   * - place-96 (tile, 96 entries)
     - 7_detail_place
     - 54
     - 0
     -
     -
     -
     - 3267
   * - place-96 (top, 80 entries)
     - 7_detail_place
     - -79
     - -1440
     -
     -
     -
     -
   * - place-96 (top, 96 entries)
     - 7_detail_place
     - -347
     - -31254
     -
     -
     -
     - 53662
   * - `route-96 <route-96.rst>`_ (tile)
     - 13_final
     - 51.5
     - 0
     - 13.0
     - 113
     - 0
     - 3513
   * - route-96 (top, first build)
     - 13_final
     - 9.5
     - 0
     - 15.0
     - 280
     - 0
     - 55362
   * - route-96 (top, crosstalk cures off)
     - 13_final
     - 35.7
     - 0
     - 15.0
     - 280
     - 0
     - 54283
   * - `top-signoff-1 <top-signoff-1.rst>`_ (first run)
     - sign-off
     - 42.2
     - 0
     - 12.8
     -
     - 0
     - 54283
   * - top-signoff-1 (second run, 10 um mesh)
     - 13_final
     - 54.0
     - 0
     - 15.3
     -
     - 0
     -
   * - top-signoff-1 (second run, 10 um mesh)
     - sign-off
     - 68.6
     - 0
     - 13.4
     -
     - 0
     -
   * - top-signoff-1 (third run, RTL freeze)
     - 13_final
     - 13.4
     - 0
     - 10.6
     - 2
     - 0
     - 54329
   * - top-signoff-1 (third run, RTL freeze)
     - sign-off
     - 18.5
     - 0
     - 10.9
     -
     - 0
     - 54329
   * - `make-signoff-1 <make-signoff-1.rst>`_ (tile)
     - sign-off
     - 60.0
     - 0
     - 12.4
     - 113
     - 0
     - 3513
   * - make-signoff-1 (top)
     - sign-off
     - 18.5
     - 0
     - 10.9
     - 2
     - 0
     - 54329
   * - `views-1 <views-1.rst>`_ (top's Liberty against the port budgets)
     - read-back
     - 27.5
     - 0
     - 28.3
     -
     - 0
     -
   * - `closure-1 <closure-1.rst>`_ (top, window fix)
     - 13_final
     - 35.2
     - 0
     - 14.7
     - 9
     - 0
     - 54299
   * - closure-1 (top, window fix)
     - sign-off
     - 33.8
     - 0
     - 11.2
     -
     - 0
     - 54299
   * - `release-1.0 <release-1.0.rst>`_ (tile)
     - sign-off
     - 60.0
     - 0
     - 12.4
     -
     - 0
     - 3513
   * - release-1.0 (top)
     - sign-off
     - 33.8
     - 0
     - 11.2
     -
     - 0
     - 54299
   * - `eco-1 <eco-1.rst>`_ (top, release 1.1 ECO)
     - 13_final
     - -91.3
     - -433.3
     - 13.6
     - 1
     - 0
     -
   * - `eco-2 <eco-2.rst>`_ (top, release 1.1 ECO)
     - eco_placed
     - 3.2
     - 0
     - 12.4
     -
     -
     -
   * - eco-2
     - 13_final
     - 8.0
     - 0
     - 12.4
     - 0
     - 0
     - 54376
   * - eco-2
     - sign-off
     - 25.2
     - 0
     - 11.2
     -
     - 0
     - 54376
   * - `release-1.1 <release-1.1.rst>`_ (top, ECO)
     - sign-off
     - 25.2
     - 0
     - 11.2
     -
     - 0
     - 54376
   * - `recovery-1 <recovery-1.rst>`_ (tile)
     - 8_stitch
     - -59.9
     - -4199.5
     - 2.4
     -
     -
     - 3239
   * - recovery-1 (tile)
     - 9_cts
     - 26.3
     - 0
     - 7.0
     -
     -
     - 3372
   * - recovery-1 (tile)
     - 10_global_route
     - 46.1
     - 0
     - 11.7
     - 952
     -
     - 3427
   * - recovery-1 (tile)
     - 13_final
     - 74.2
     - 0
     - 12.2
     -
     - 0
     - 3427
   * - recovery-1 (tile)
     - sign-off
     - 79.5
     - 0
     - 12.2
     -
     - 0
     - 3427
   * - recovery-1 (top)
     - 8_stitch
     - -528.7
     - -80916.6
     - 1.7
     -
     -
     - 53545
   * - recovery-1 (top)
     - 9_cts
     - 9.3
     - 0
     - 7.6
     -
     -
     - 53984
   * - recovery-1 (top)
     - 10_global_route
     - 1.5
     - 0
     - 11.2
     - 760
     -
     - 54075
   * - recovery-1 (top)
     - 13_final
     - 30.5
     - 0
     - 10.8
     -
     - 0
     - 54076
   * - recovery-1 (top)
     - sign-off
     - 37.9
     - 0
     - 7.1
     -
     - 0
     - 54076
   * - `recovery-2 <recovery-2.rst>`_ (tile)
     - 8_stitch
     - -110.9
     - -3935.1
     - 2.7
     -
     -
     - 3239
   * - recovery-2 (tile)
     - 9_cts
     - 37.6
     - 0
     - 7.3
     -
     -
     - 3364
   * - recovery-2 (tile)
     - 10_global_route
     - 17.5
     - 0
     - 11.6
     - 492
     -
     - 3444
   * - recovery-2 (tile)
     - 13_final
     - 30.6
     - 0
     - 8.4
     -
     - 0
     - 3444
   * - `release-1.3 <release-1.3.rst>`_ (tile)
     - sign-off
     - 45.9
     - 0
     - 7.9
     -
     - 0
     - 3444
   * - recovery-2 (top)
     - 8_stitch
     - -572.3
     - -114967.7
     - 0.8
     -
     -
     - 53512
   * - recovery-2 (top)
     - 9_cts
     - 4.3
     - 0
     - 5.1
     -
     -
     - 53956
   * - recovery-2 (top)
     - 10_global_route
     - 22.0
     - 0
     - 0.1
     - 3
     -
     - 54003
   * - recovery-2 (top)
     - 13_final
     - 47.9
     - 0
     - 10.7
     -
     - 0
     - 54019
   * - release-1.3 (top)
     - sign-off
     - 46.9
     - 0
     - 10.1
     -
     - 0
     - 54019
   * - `recovery-3 <recovery-3.rst>`_ (top, try 7)
     - 9_cts
     - 9.8
     - 0
     - 10.5
     -
     -
     - 53908
   * - recovery-3 (top, try 7)
     - 10_global_route
     - 29.8
     - 0
     - 0.8
     - 3
     -
     - 53909
   * - recovery-3 (top, try 7)
     - 13_final
     - 45.8
     - 0
     - 9.4
     -
     - 0
     - 53911
   * - `release-1.4 <release-1.4.rst>`_ (tile, release 1.3's)
     - sign-off
     - 45.9
     - 0
     - 7.9
     -
     - 0
     - 3444
   * - release-1.4 (top)
     - sign-off
     - 46.0
     - 0
     - 9.6
     -
     - 0
     - 53911
   * - `grade-1g25 <grade-1g25.rst>`_ (try 1, tile at 800 ps)
     - sign-off
     - 21.0
     - 0
     - 7.9
     -
     - 0
     - 3444
   * - grade-1g25 (try 1, top at 800 ps)
     - sign-off
     - -8.1
     - -8.1
     - 9.6
     -
     - 0
     - 53911
   * - grade-1g25 (try 3, tile at 800 ps)
     - sign-off
     - 21.0
     - 0
     - 9.3
     -
     - 0
     - 3444
   * - grade-1g25 (try 3, top at 800 ps)
     - sign-off
     - 15.6
     - 0
     - 9.6
     -
     - 0
     - 53911
   * - `release-1.5 <release-1.5.rst>`_ (tile 1g25)
     - sign-off
     - 21.0
     - 0
     - 9.3
     -
     - 0
     - 3444
   * - release-1.5 (top 1g25)
     - sign-off
     - 15.7
     - 0
     - 9.6
     -
     - 0
     - 53911
   * - `spares-1 <spares-1.rst>`_ (try 1, tile)
     - 13_final
     - 65.1
     - 0
     - 10.8
     -
     - 0
     - 3416
   * - spares-1 (try 1, top)
     - 13_final
     - 30.8
     - 0
     - 7.3
     -
     - 0
     - 53693
   * - spares-1 (try 5, tile)
     - 13_final
     - 73.2
     - 0
     - 11.2
     - 551
     - 0
     - 3416
   * - spares-1 (try 5, top)
     - 13_final
     - 37.0
     - 0
     - 6.1
     - 1
     - 0
     - 53673
   * - `release-1.6 <release-1.6.rst>`_ (tile)
     - sign-off
     - 73.2
     - 0
     - 10.6
     - 551
     - 0
     - 3416
   * - release-1.6 (top)
     - sign-off
     - 39.2
     - 0
     - 6.1
     - 1
     - 0
     - 53673
   * - release-1.6 (tile 1g25)
     - sign-off
     - 15.9
     - 0
     - 11.0
     -
     - 0
     - 3416
   * - release-1.6 (top 1g25)
     - sign-off
     - 13.7
     - 0
     - 6.1
     -
     - 0
     - 53673
   * - `release-1.7 <release-1.7.rst>`_ (tile)
     - sign-off
     - 73.2
     - 0
     - 10.6
     - 551
     - 0
     - 3416
   * - release-1.7 (ECO top)
     - sign-off
     - 41.0
     - 0
     - 6.1
     - 1
     - 0
     - 53673
   * - release-1.7 (tile 1g25)
     - sign-off
     - 15.9
     - 0
     - 11.0
     -
     - 0
     - 3416
   * - release-1.7 (ECO top 1g25)
     - sign-off
     - 15.1
     - 0
     - 6.1
     -
     - 0
     - 53673
