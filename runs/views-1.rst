Hand-off views of the top, read back
====================================

``make views``, ``make read-views`` and ``make read-views-fails`` ran on the
routed databases of both levels at the RTL freeze, the layouts that
make-signoff-1 rebuilt and signed off (top at 13_final: setup +13.4 ps at
SS, hold +10.6 ps at FF, 54,329 um2). The layouts were not rebuilt. They
predate commit ``cfe2c89``, which changed the reset of two port flops of
the top, so these views describe the signed-off layout and not yet the
current RTL.

Views
-----

The earlier views of the top had two faults for the chip:

- The abstract closed every occupied layer over the whole outline, the
  keep-out included, so the chip could neither place nor route there. It
  is now written the same way and then opened over the keep-out on M1 to
  M5 and on the implant layers, after the keep-out check has found the
  layout clear there. It also carries its footprint with the keep-out cut
  out, on an OVERLAP layer, which is how LEF describes a block that is not
  a rectangle.
- The top's timing views were written from the func SDC with its
  ``set_driving_cell`` on every input, clocks included. They are now
  written from a copy without it, one corner a session, with the SDC read
  after extraction. The new SS model came out byte for byte equal to the
  old one, so the driving cell had not entered this model.

Each corner's session writes that corner's SPEF. The three files are equal
to each other and to the final stage's, since the kit has one set of
extraction rules. The copied build held no TT view of the tile, which the
top's TT view needs, and the views target wrote it.

The sessions report the mean clock arrival at the registers, the reference
of the port budgets::

    clock insertion ss clk_core: mean 325.7 ps at the registers
    clock insertion ss clk_cfg: mean 317.5 ps at the registers
    clock insertion tt clk_core: mean 248.2 ps at the registers
    clock insertion tt clk_cfg: mean 236.9 ps at the registers
    clock insertion ff clk_core: mean 204.8 ps at the registers
    clock insertion ff clk_cfg: mean 190.5 ps at the registers

Abstract and Liberty
--------------------

A fresh layout session with the kit's technology and cell LEFs reads the
abstract on its own (it needs no SRAM or tile view) and the three Liberty
views::

    read abstract: pyramid_fjf, class BLOCK, 358.560 x 287.280 um
    read abstract: pins east  M4   66 shapes: jet_data, jet_ready, jet_valid
    read abstract: pins north M5  108 shapes: axi_araddr, ... cfg_rst_n, clk_cfg
    read abstract: pins south M5   43 shapes: clk_core, core_rst_n, scan_en, scan_in, scan_out
    read abstract: pins west  M4  132 shapes: tower_a_data, ... tower_b_valid
    read abstract: VDD pin on M9, 35 straps 1.6 um wide
    read abstract: VSS pin on M9, 36 straps 1.6 um wide
    read abstract: obstruction M5    2 rectangles, 98.4% of the outline
    read abstract: obstruction M6    1 rectangles, 100.0% of the outline
    read abstract: keep-out (318.560 0.000 358.560 40.000) um clear on M1, M2, M3, M4, M5
    read abstract: pyramid_fjf_ss.lib: cell pyramid_fjf, 349 pins, 0 differ from the LEF, area 34018.7 um2

The kit's technology LEF ships its OVERLAP layer commented out, so this
session drops the footprint with a warning and sees the whole rectangle.
The Liberty area is that of the cells and macros inside, not the outline's
103,007 um2.

Placement in an empty die
-------------------------

The placement read builds a 380.16 x 308.88 um die with the block alone,
10.8 um from each edge, on a copy of the technology LEF that declares the
OVERLAP layer. Two ``BUFx2_ASAP7_75t_R`` stand for the chip's sensor cells.
They are placed by hand on rows inside the keep-out and wired in a chain
between two pins on the south edge::

    read placement: pyramid_fjf placed at (10.800 10.800) in a 380.16 x 308.88 um die
    read placement: u_sensor_0 (BUFx2_ASAP7_75t_R) at (345.384 16.200) in the keep-out
    read placement: u_sensor_1 (BUFx2_ASAP7_75t_R) at (353.376 27.000) in the keep-out
    read placement: 3 of 3 sensor nets routed on M2-M5, 0 routing violations

The placement check passes. In a trial the detailed placer moved both cells
out of the outline all the same, so the chip should place its cells in the
keep-out by hand and fix them.

Above M5 the routed top has only supply in the keep-out: 10 pieces of M6
strap, 8 of M7 and 8 each of the M8 and M9 mesh, with their vias. No signal
wire of the block crosses it on any layer (read from ``final.def`` with the
keep-out check's reader).

Timing against the port budgets
-------------------------------

The chip here is the block alone, its pins wired to ports, with the
budgets of the specification on those ports (``constraints/pyramid_fjf.budgets.sdc``):
a ``BUFx4_ASAP7_75t_L`` on every input, 5 fF on every output, both clocks
propagated from the pins with aligned rising edges, and the chip's
registers clocked at the middle of the block's clock tree path from the
Liberty view (338.8 ps for ``clk_core`` and 317.0 ps for ``clk_cfg`` at SS,
207.7 ps and 189.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - ports
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - tower streams in (130)
     - 53.3
     - 84.7
     - 228.0
     - 37.2
   * - tower ready out (2)
     - 246.2
     - 173.1
     - 382.7
     - 80.9
   * - jet stream out (65)
     - 249.0
     - 139.9
     - 381.6
     - 70.5
   * - jet ready in (1)
     - 27.5
     - 159.0
     - 203.1
     - 49.5
   * - AXI4-Lite in (65)
     - 332.9
     - 75.6
     - 620.0
     - 28.3
   * - AXI4-Lite out (41)
     - 316.9
     - 131.2
     - 393.5
     - 66.2
   * - resets in (2)
     - 193.5
     - 126.3
     - 307.4
     - 50.4
   * - scan chains in (20)
     - 91.5
     - 112.4
     - 255.2
     - 50.4
   * - scan chains out (20)
     - 110.9
     - 207.1
     - 293.1
     - 100.0

Address bits 1:0 of both AXI channels reach no register and stay untimed.
``scan_en`` is held at 0, as in function.

The middle of the clock tree path lies 13.1 ps above the mean register
arrival for ``clk_core`` at SS, 2.9 ps at FF, and within 1 ps for
``clk_cfg``. Against the mean, the SS input setups would read 13 ps better
and the output setups 13 ps worse. The worst path, ``jet_ready`` to the jet
FIFO's read enable, reads 27.5 ps here, 31.5 ps in the views session (its
reference register at 350.9 ps, no driving cell) and 18.5 ps in the block's
sign-off run.

Bad views
---------

``make read-views-fails`` gives each read a bad view and expects the
failure::

    READ ABSTRACT FAILED: obstruction on M3 in the keep-out at 337.560 19.000 339.560 21.000
    READ ABSTRACT FAILED: no GROUND pin VSS
    READ PLACEMENT FAILED: the placement is illegal, see build/readback/bad/placement/placement.rpt
    READ PLACEMENT FAILED: global routing failed
    READ PLACEMENT FAILED: 3 sensor nets were not routed
    READ TIMING FAILED: jet ready in setup slack -372.5 ps at jet_ready

The placement case is the abstract before the keep-out is opened, and the
timing case a copy of the SS view with 400 ps added to every setup value of
``jet_ready``.

Not checked
-----------

- No build from a clean checkout ran. ``make -n views read-views`` in a
  fresh clone resolved every rule down to synthesis.
- The GDS, netlist and SPEF were copied, not read back. The flat timing
  and scan flush of make-signoff-1 read the same netlists and SPEF.
- The reads time the func mode only, and TT only in the abstract read.
- The chip's supply to the block's M9 straps and to the sensor cells was
  not built.
