Run speed_9: third routed attempt at 908 ps, the ready registers clocked later
============================================================================

``make speed-finish SPEED_VARIANT=speed_9`` in the working build, on seven threads beside the base chain of run
release_3, from the placed database of speed_8 (synthesis, floorplan and placement settings unchanged, the files
copied from release_3's build). It adds one setting, in ``speed/cts.mk``: once the tree is built, every clock leaf
that reaches a register with a path from ``axi_awready`` or ``axi_wready`` gets two BUFx12 delay buffers (about 45 ps
at SS) ahead of those registers (``flow/ready_clock_delay.tcl``). The buffers go in before the mode's SDC is read
again, so that the mean arrival from which the port budgets count includes them, and before the repairs, which mend
the hold paths into those registers.

Why
---

Run speed_8 met inside the block after routing, and its misses were the ready inputs: -17.8 ps from ``axi_wready``
into the W data registers (75 endpoints) and -9.7 ps from ``axi_awready`` into ``master.master_busy``. Those
registers were clocked up to 75 ps before the mean arrival (331 against 406 ps at SS), and the paths that start at
them had at least 40.4 ps of setup slack, between two of them, and 68.7 ps to any other endpoint (``runs/speed_8.rst``).

.. image:: speed_9.png

M5 (vertical) and M6 (horizontal) signal routing of the routed database, from ``make picture
PICTURE_VARIANT=speed_9 PICTURE_STAGE=6_final PICTURE_LAYERS="M5 M6"``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Clock tree, delay buffers and repair
     - 9.1 min
     - 704 registers on 70 leaves, 140 buffers; SLVT 26.0% (13,734 of 52,824 cells); setup +17.9 ps after repair
       (speed_8: -6.5 ps), 7 endpoints inside the 25 ps margin; hold +14.6 ps; core skew 73.7 ps at SS on the
       tree's estimate (speed_8: 59.3 ps), the latest register now ``byte_count[24]``, one of the delayed ones
   * - Global route and repair
     - 8.0 min
     - no overflow (20.05% of resources used); setup +19.6 ps
   * - Detailed route
     - 41.8 min, 20.0 GB
     - 0 violations after 5 iterations (16,118, 2,090, 1,353, 22, 0)
   * - Final report, extracted
     - 3.7 min
     - setup +20.68 ps at SS, no negative slack
   * - Repair stage
     - 
     - ``unchanged: nothing fails on the routed database``, so the routed database is the one signed off

After the tree's repair, by unit (``scripts/speed/unit_paths.tcl`` on ``4_cts.odb``, threshold 25 ps)::

    unit                         endpoints  worst (ps)  worst path
    ready axi_awready                    -        26.5  to master.master_busy$_DFF_P_/D
    ready axi_wready                     -        26.1  to master.load_pointer[1]$_DFF_P_/D
    ready desc_ready                     -        32.5  to descriptors.entry[0].fields_above[5]$_DFF_P_/D
    worst setup slack 17.9 ps
