Runs speed_1 to speed_6: feasibility of the 1.1 GHz speed grade
===============================================================

Each run takes the base RTL through synthesis, floorplan, placement and the clock tree stage of the flow variant
``speed`` at 908 ps, in the base's outline with the base's pins and grid, on seven threads. Timing is read after the
tree's setup repair, at SS with scan flops, clock gates, 5% OCV and 30 ps uncertainty, by
``scripts/speed/unit_paths.tcl`` on the ``4_cts.odb`` of each run (placement parasitics, clock wires as M5). The
levers are added in order of cost. Runs speed_2 and speed_4 start from speed_1's placement. Run speed_6 has the
settings of commit 2afc066.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Start util.
     - SLVT
     - Worst inside
     - ``axi_awready``
     - ``axi_wready``
     - ``desc_ready``
   * - speed_1
     - base recipe at 908 ps
     - 46.1%
     - 7.3%
     - -29.0 ps (``lane_residuals``)
     - -90.8 ps (gate enable)
     - -39.2 ps (gate enable)
     - +45.5 ps
   * - speed_2
     - SLVT on negative-slack cells
     - 46.1%
     - 17.2%
     - met
     - -84.0 ps (gate enable)
     - -26.0 ps (gate enable)
     - +34.9 ps
   * - speed_3
     - SLVT under 25 ps, ready registers out of the clock gates
     - 46.6%
     - 18.1%
     - -44.3 ps (analyzer)
     - -36.2 ps (burst address)
     - -265.2 ps (byte counter)
     - -190.4 ps (block counter)
   * - speed_4
     - speed_2 with SLVT under 25 ps and the ready buffers at their pins
     - 46.1%
     - 18.2%
     - met
     - -66.1 ps (gate enable)
     - -27.4 ps (gate enable)
     - +31.7 ps
   * - speed_5
     - only ``axi_awready``'s registers out of the gates, ready buffers at pins
     - not kept
     - 18.2%
     - met
     - -55.1 ps (burst address)
     - -37.2 ps (gate enable)
     - +29.6 ps
   * - speed_6
     - both readies' registers out of the gates, their multiplexers mapped on their own
     - 46.9%
     - 19.3%
     - -12.5 ps (analyzer)
     - -17.9 ps (burst address)
     - -7.8 ps (``axi_wdata``)
     - -1.3 ps (gate enable)

SLVT is the share of all standard cells in the database. The floorplan log of speed_5 was overwritten by speed_6
before its utilization was read.

.. image:: speed_6.png

Placement density of speed_6 after the clock tree, from ``make picture PICTURE_VARIANT=speed PICTURE_STAGE=4_cts``.

Cause and fix
-------------

With the base recipe, paths inside the block came within 30 ps after the tree's repair, and the ready inputs were
far out. ``axi_awready`` reached the enable of the clock gate of the AW payload registers, and the gate's clock
arrived 140 ps before the registers' mean with a 69 ps setup on its enable::

    930.9 ^ input external delay
    980.7 ^ axi_awready (in)            pin at the north end of the east edge, 77 um from its buffer
   1190.6 ^ _88687_/ENA (ICGx1_ASAP7_75t_R)
   1199.3 ^ _88687_/CLK                 (registers at 430.9 ps + 908 ps)
    -69.5   library setup time
    -90.8   slack (VIOLATED)

SLVT closed everything inside the block (speed_2) and left the gates' enables. The buffer at the pin gained 18 ps
(speed_4). Taking the registers out of the gates moved the ready to their D pins, but in speed_3 and speed_5 ABC
mapped the feedback multiplexer together with the adders behind it, and the ready went into the carry chain of the
byte counter (-265.2 ps) and of the burst address (-55.1 ps). In speed_6 those multiplexers are mapped on their own,
so each ready is a select of about 160 ps before its registers. What is left is within 18 ps, and the flow's
repair at global route and after routing takes it from there, so routing was started from speed_6.

Idle power and the final SLVT share are measured on the routed database (run speed_7).
