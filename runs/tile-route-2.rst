Tile, input port buffers
========================

The stitch stage now runs ``buffer_ports -inputs`` before repair, which put
281 buffers on the tile's inputs. Everything after the stitch was rebuilt.

The buffers take about 10 ps from each input path, which costs nothing in
setup (the tile has at least 240 ps from pin to register) and replaces part
of the hold padding on the input registers: 880 hold buffers against 1109,
for the same area. Setup at SS rose from 43 to 58 ps because repair no longer
had to size cells on the input paths for hold. Global routing overflow fell
from 419 to 324 tracks above the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS (ps)
     - 43.1
     - 58.4
   * - hold at FF (ps)
     - 9.0
     - 13.8
   * - hold buffers
     - 1109
     - 880
   * - overflow (tracks)
     - 419
     - 324
   * - router violations
     - 0
     - 0
   * - design area (um2)
     - 3006
     - 3008

Own checks on this layout: the scan flush passed through both chains of the
routed netlist, the clock check read 19.2 ps of register skew at SS and
12.5 ps at FF in both modes (limit 100 ps), and a worst clock slew of
54.4 ps at SS. The SDC sets no clock slew limit, so the slew was reported
and not judged.
