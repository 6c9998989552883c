Run release_5: the repairs of 1.3 through a new run of all four revisions
=========================================================================

A fresh clone of commit d00c556 (the RTL and constraint repairs) beside the shared folder, with ``build/`` a link to
an empty folder under ``/var/cache``, then ``make signoff-builds`` from 20:55 to 23:17. The clone was then brought
forward to 8a7dda0 (the testbench, the crossing bench, the specification and the ECO repair margin, below), where
``make signoff SIGNOFF_ARGS=--record`` made again only the stages whose inputs had changed: the 1.0 ECO's repair
stage and the ID revision. At dde61d9 the ID revision's metal-only stage was tried once more by ``make eco-id``,
beside the sign-off runs, and stopped by hand in its second plan; the chain's sign-off of the ID revision therefore
found no database and failed at its design check.
This is therefore not a clean release run. It showed two faults of the flow that the new layouts met, and the base's
outline moved (below), so the release run of 1.3 is to be run release_6.

The repairs
-----------

- A configuration write in the last cycle of a one-cycle ENABLE pulse was taken, because the lock used ENABLE as it
  would be after the transfer and a count that is cleared only at the end of a cycle with ENABLE high. The lock now
  also uses ENABLE's present value. A fabric reset restarts the count, and it clears BASE, LIMIT and AXI_ATTRIBUTES
  only once ENABLE has been 0 for two fabric cycles, since the core copies them at the third core edge after ENABLE
  rises.
- A core reset cleared the status snapshot while the fabric domain could be copying it, and a fabric reset cleared
  the acknowledge, so that the core could load a new snapshot under a copy of the old request. No reset changes the
  snapshot now, the core loads it again only from the 15th core cycle after a core reset, and the fabric's
  acknowledge follows the synchronized request in reset too.
- Shift mode held ``scan_en`` at 1 on the port, so OpenSTA passed no clock through the clock gates, whose test
  enable it drives. It is now held on the scan flops' SE pins only. The placed-database check with the old
  constraints::

      Warning: There are 12352 unconstrained endpoints.
      FAILED check_setup: Warning: There are 12352 unconstrained endpoints.

  and with the new ones ``PASSED placed database checks with constraints/shift.sdc``. Sign-off's shift figures on the
  base now equal the functional hold figures (+3.5 ps at FF in both modes), since the flow's repair already timed
  the scan paths with ``scan_en`` free.

Each repair has a test that fails on the RTL of 7621893 and passes here (commit messages of 66c055a and 73213c7).

What went wrong in the layouts
------------------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Result
     - Cause
   * - Base
     - SIGNOFF PASS, 28 passed; setup +27.8 ps at SS, hold +3.5 ps at FF
     - The die came out 174.420 x 125.820 um in place of the released 174.636 x 125.820 um: the core is sized from
       the synthesized netlist, and the repairs removed 107 reset gates
   * - 1.0 ECO
     - after the ECO repair stage with a 5 ps margin, setup -14.0 ps at SS on ``master.check_end[33]``; with 25 ps,
       SIGNOFF PASS, 29 passed (setup +16.1 ps, hold +8.8 ps; 115 cells added, 4 resized, 0 moved, 139 removed)
     - The patch's path from ``master.block_beats[2]`` runs through long nets to the spares (``eco_25``, AOI22x1,
       145 ps slew), and the repair reached +5.7 ps on its own estimates but -14.0 ps once routed. With a 25 ps
       margin (8a7dda0) the stage gave +16.1 ps
   * - ID revision
     - not made: the first plan's metal-only route kept 3 to 6 markers through its six passes, the second 3 to 4
       (stopped in its fifth pass)
     - The first plan's NOR2 ``spare_master_8`` left a min-width and an end-of-line marker on its own output net
       (``net388``, at 148.64, 43.90 um on M3) in every pass, so the stage now drops such a plan and plans again
       without its spares (dde61d9). The second plan (``spare_packer_12`` and ``spare_packer_24``) kept a
       corner-spacing marker between the changed net ``net389`` and ``_07982_`` at (108.45, 16.89) um on M3, which
       the first plan had as well (against ``net387``), so a new plan does not cure it; the router reports 0
       markers in its scratch session each time. Not solved
   * - Speed grade
     - SIGNOFF FAIL: frozen and clocks; setup +5.6 ps at SS
     - frozen: the base's outline had moved, so 531 pins, the outline and the M8 straps differ from it. clocks: port
       skew 61.7 ps at SS and 47.7 ps at TT against 45.4 ps, at ``master.k_data[216]`` (455.7 ps against a mean of
       394.0 ps), 646 of 1,481 port registers over

The speed grade's two delay buffers on every clock leaf of the registers behind the ready inputs (run speed_9) were
set for a tree that clocked those registers up to 75 ps early. This layout's tree clocks them near the mean, so the
buffers make them late. The number of buffers has to follow each leaf's arrival; that is the next speed grade run.

The per-leaf delay tried after this run
---------------------------------------

Commit 3b1cdd0 gave each ready register leaf as many buffers (0 to 2, 22.5 ps each) as bring its registers' mean
arrival nearest the mean of all registers. Read on this run's clock tree stage, which has the two buffers, the leaves
stand 33 to 56 ps after the mean, so the script chooses none. In run release_6 (same RTL and placement settings) its
clock tree stage logged::

    Ready clock delay: clknet_leaf_30_descriptors.clk_regs at 432.1 ps against a mean of 412.6 ps, 0 buffers
    Ready clock delay: 704 registers behind axi_awready axi_wready on 74 leaf nets, 0 buffers on 0 of them
    [INFO RSZ-0094] Found 550 endpoints with setup violations.
        final | ... |  -45.468 | ... | master.master_busy$_DFF_P_/D

against -6.8 ps with two buffers on every leaf here. The ready input paths need their registers about 65 ps after the
mean, and port skew allows 45.4 ps, so neither number of buffers closes them; 63b53d9 reverts the change and
release_6's speed grade was stopped there.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - 1.0 ECO
     - Speed grade
   * - Core skew at SS, TT, FF
     - 60.4, 49.6, 44.1 ps
     - not ended when this was written
     - 96.4 ps at SS (limit 80, FAIL), 73.8 at TT, 61.6 at FF
   * - Idle against load
     - 1.573 / 28.072 mW, 5.6%
     - 
     - 1.636 / 35.091 mW, 4.7%
   * - Utilization, Vt mix
     - 46.1%; SLVT 7.7%
     - 
     - 46.8%; SLVT 23.4%, spare distance 24.5 um
   * - Scan shift, four-state reset simulation
     - 8 chains, 6,532 flops; pass
     - pass
     - 8 chains, 6,532 flops; pass

The speed grade's core skew fails for the same cause as its port skew.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (eight threads)
     - Speed grade (seven threads)
   * - Clock tree, repair
     - 8.9 min, setup +3.6 ps
     - 11.6 min, setup -6.8 ps (SLVT 26.0%, 704 registers delayed on 74 leaves)
   * - Global route, repair
     - 11.8 min, no overflow (19.95% used), setup +15.3 ps
     - 17.3 min, no overflow, setup -6.8 ps
   * - Detailed route
     - 51.8 min, 0 violations
     - 56.8 min, 0 violations
   * - Final report, repair stage
     - setup +27.8 ps, hold +4.7 ps; unchanged
     - setup +3.2 ps; unchanged

The detailed routes ran beside testbench simulations on up to six threads.

Pictures
--------

.. figure:: release_5_units.png
   :width: 480

   The base database of this run, coloured by unit (``make unit-picture``).

.. figure:: release_5_speed_units.png
   :width: 480

   The speed grade's database of this run.
