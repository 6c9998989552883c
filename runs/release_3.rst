Run release_3: ``make signoff`` of all four revisions in one make from a clean checkout
======================================================================================

A fresh clone of commit 66a5cda beside the shared folder, with ``build/`` an empty folder (a link to an empty folder
under ``/var/cache``), then one ``make signoff SIGNOFF_ARGS=--record``: the base chain to the ID revision on eight
threads and the speed grade of attempt 2 (run speed_8) beside it on seven, then the four sign-off runs in two chains
of six threads, each with the own checks of its database. Start 22:03:16, end 01:25:15 (202 minutes). Exit 2,
because the speed grade's repair stage stopped (GRT-0116) and left no database to sign off.

This run is not the release run of 1.2: its commit has the second attempt's speed grade, which missed, and the third
attempt (run speed_9, commit 262f2cf) changed the clock tree script and the repair script that every revision's
stages read. It shows that one make rebuilds and signs off the released revisions unchanged, and it is the
rehearsal of the release run, which is still to be made from the commit of 1.2.

Verdicts
--------

::

    SIGNOFF PASS vertex_compactor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vertex_compactor-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vertex_compactor-eco-id: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL vertex_compactor-1100 (not signed off): 6 passed; failed: gatesim, equiv, rtl, ... (no database:
        build/flow/results/asap7/vertex_compactor/speed_repair/6_final.odb)

The own checks passed on the three released databases and failed on the speed grade for want of a database.
``record`` wrote the three released revisions' rows of ``runs/signoff.csv`` again, and none of them changed
(``git diff`` in the clone shows only rows of the speed grade, from the bench and synthesis checks that ran).

The released revisions are rebuilt unchanged
--------------------------------------------

Release 1.1's build was not kept, so its files could not be compared byte for byte. Every figure that sign-off
records and the own checks print equals release_2's, to the last digit recorded:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - 1.0 ECO
     - ID revision
   * - Setup at SS, worst hold
     - +15.741 ps, +3.363 ps
     - +8.3 ps, +9.70 ps
     - +8.3 ps, +9.77 ps
   * - Cells placed, cell area, wire length
     - 55,568, 7,099.64 um2, 330,994 um
     - 55,591, 7,103.1 um2, 333,606 um
     - 55,591, 7,103.1 um2, 334,013 um
   * - Power on the workload, IR drop on VSS
     - 131.1 mW, 1.841%
     - 131.1 mW, 1.841%
     - 131.1 mW, 1.841%
   * - Idle against load (own check)
     - 1.428 / 27.864 mW, 5.1%
     - 1.429 / 27.857 mW, 5.1%
     - 1.431 / 27.860 mW, 5.1%
   * - Core skew at SS, TT, FF (own check)
     - 72.6, 51.1, 39.4 ps
     - 72.6, 51.1, 39.3 ps
     - 72.6, 51.1, 39.3 ps
   * - SLVT share, utilization (own check)
     - 6.1%, 46.2%
     - 6.1%, 46.2%
     - 6.1%, 46.2%
   * - Scan shift, four-state reset simulation
     - 8 chains, 6,526 flops; pass
     - 8 chains, 6,524 flops; pass
     - 8 chains, 6,524 flops; pass

The 1.0 ECO's repair stage made the same change as in release_1 and release_2 (``REPAIR: 1 cells changed, 2 nets
changed and the nets of 24 nearby cells to route again``). The base netlist that this run synthesized is byte for
byte the one synthesized in the working build before ``flow/synth.tcl`` gained the option of run speed_8.

From this run on, the hashes of each revision's synthesized netlist, ECO patch, final netlists and DEF stand in
``runs/release_3.sha256`` (the speed grade's from run speed_9), and ``make manifest-check`` compares a build with
them, so the next release run can show the databases equal byte for byte.

Speed grade in this run (attempt 2)
-----------------------------------

Synthesis, floorplan (46.92% starting utilization), placement, the clock tree (setup -6.5 ps after repair), global
route (no overflow, -14.2 ps) and detailed route (0 violations) ran as recorded in ``runs/speed_8.rst``; the final
report read -17.81 ps, and the repair stage stopped in its incremental global route.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base chain (eight threads)
     - Speed grade (seven threads)
   * - Synthesis to placement
     - 15.6 min
     - 15.6 min
   * - Clock tree
     - 
     - 14.0 min
   * - Global route
     - 
     - 19.1 min
   * - Detailed route
     - 52.1 min
     - 48.7 min

The builds ended when the ID revision was made, at about 00:37; the sign-off phase then ran its two chains, whose last sign-off run (the 1.0 ECO) ended at 01:16, and its own checks at 01:25.
