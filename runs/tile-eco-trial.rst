Tile, ECO stage on a tightened SDC
==================================

The routed tile meets timing, so the ECO stage passes it through unchanged.
To see its repair path work once, we ran it in a scratch folder on the
routed database with the setup uncertainty raised from 27 to 100 ps and the
hold uncertainty from 8 to 25 ps.

The first trial repaired with no margin and left hold at FF at -4.4 ps after
the new route. It also showed a fault in the script: a net was routed again
only when its pins or their cells' places changed, not when a cell was
resized. The list of touched nets now counts each cell's master as well, and
the repair uses the level's setup and hold margins.

.. list-table::
   :header-rows: 1

   * - trial
     - setup at SS before, after (ps)
     - hold at FF before, after (ps)
     - hold buffers
     - nets routed again
     - router violations
   * - margins 0
     - -14.6, 0.3
     - -3.2, -4.4
     - 255
     - 919
     - 0
   * - level margins
     - -14.6, 10.7
     - -3.2, -8.6
     - 1251
     - 3148
     - 0
   * - level margins, SDC read after extraction
     - -9.1, 9.3
     - -3.2, -11.8
     - 1320
     - 3140
     - 0

Setup closes and the partial route is clean each time, but hold at FF does
not. The worst path is an input register, whose budget counts from one
reference pin that the SDC picks near the mean clock arrival. With both
corners loaded it picks the pin nearest the mean at both together, and at FF
that pin arrives about 10 ps before the registers' mean, so input hold at FF
reads worse in our sessions than in sign-off, which times one corner a
session. That is pessimistic and safe for the normal flow (our final hold
13.8 ps against sign-off's 13.6 ps, on other paths), but a hold ECO at this
size needs a second round or a session of its own for FF. This remains
open.
