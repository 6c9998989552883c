Run release_4: the release run of 1.2, ``make signoff`` of all four revisions in one make from a clean checkout
=============================================================================================================

A fresh clone of commit 717bcb6 beside the shared folder, with ``build/`` a link to an empty folder under
``/var/cache``, then one ``make signoff SIGNOFF_ARGS=--record``: the base chain to the ID revision on eight threads
and the speed grade (attempt 3, as in run speed_9) beside it on seven, then the four sign-off runs in two chains of six
threads, each with the own checks of its database. Start 02:52:02, end 06:12:21 (200.3 minutes). Exit 0.

Verdicts
--------

::

    SIGNOFF PASS vertex_compactor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vertex_compactor-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vertex_compactor-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vertex_compactor-eco-id: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote each configuration's row of ``runs/signoff.csv`` again, and ``git status`` in the clone showed no
change, so the committed rows (the speed grade's from run speed_9) stand as this run measured them. The own checks
passed on all four databases.

Every database rebuilt byte for byte
------------------------------------

``make manifest-check`` in the clone after the run::

    build/flow/results/asap7/vertex_compactor/base/1_2_yosys.v: OK
    build/flow/results/asap7/vertex_compactor/base/6_final.v: OK
    build/flow/results/asap7/vertex_compactor/base/6_final.def: OK
    build/flow/results/asap7/vertex_compactor/repair/6_final.v: OK
    build/eco/patch.tcl: OK
    build/flow/results/asap7/vertex_compactor/eco_repair/6_final.v: OK
    build/flow/results/asap7/vertex_compactor/eco_repair/6_final.def: OK
    build/flow/results/asap7/vertex_compactor/eco_id/6_final.v: OK
    build/flow/results/asap7/vertex_compactor/eco_id/6_final.def: OK
    build/flow/results/asap7/vertex_compactor/speed/1_2_yosys.v: OK
    build/flow/results/asap7/vertex_compactor/speed/6_final.v: OK
    build/flow/results/asap7/vertex_compactor/speed/6_final.def: OK
    build/flow/results/asap7/vertex_compactor/speed_repair/6_final.v: OK
    manifest-check: 13 files as in runs/release_3.sha256

So the base, 1.0 ECO and ID revisions are release_3's, whose figures were release_2's (release 1.1), and the speed
grade is speed_9's, now built from a clean checkout: the clock tree stage gave the same ``4_cts.odb`` as speed_9's
(compared by hash during the run), and the route the same ``5_route.odb``. The layouts are those pictured in
``release_1_units.png`` and ``speed_9.png``.

Figures
-------

From each configuration's ``report.json`` (sign-off) and the own checks in the run's log:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - 1.0 ECO
     - ID revision
     - Speed grade
   * - Setup at SS, worst hold (FF)
     - +15.741 ps, +3.363 ps
     - +8.321 ps, +9.701 ps
     - +8.321 ps, +9.766 ps
     - +20.676 ps at 908 ps, +5.864 ps
   * - Cells placed, cell area, wire length
     - 55,568, 7,099.64 um2, 330,994 um
     - 55,591, 7,103.11 um2, 333,607 um
     - 55,591, 7,103.11 um2, 334,013 um
     - 58,673, 7,357.97 um2, 334,245 um
   * - Power on the workload, IR drop on VSS
     - 131.1 mW, 1.841%
     - 131.1 mW, 1.841%
     - 131.1 mW, 1.841%
     - 147.9 mW, 2.027%
   * - Clock skew (sign-off), port skew
     - 67.3 ps, 30.2 ps
     - 67.3 ps, 30.8 ps
     - 67.3 ps, 30.9 ps
     - 69.1 ps, 37.3 ps
   * - Idle against load (own check)
     - 1.428 / 27.864 mW, 5.1%
     - 1.429 / 27.857 mW, 5.1%
     - 1.431 / 27.860 mW, 5.1%
     - 1.708 / 34.460 mW, 5.0%
   * - Core skew at SS, TT, FF (own check)
     - 72.6, 51.1, 39.4 ps
     - 72.6, 51.1, 39.3 ps
     - 72.6, 51.1, 39.3 ps
     - 72.1, 58.8, 51.6 ps
   * - SLVT share, utilization (own check)
     - 6.1%, 46.2%
     - 6.1%, 46.2%
     - 6.1%, 46.2%
     - 23.4%, 46.9%
   * - Spare distance (own check)
     - 
     - 
     - 
     - 24.6 um (limit 30 um)
   * - Scan shift, four-state reset simulation
     - 8 chains, 6,526 flops; pass
     - 8 chains, 6,524 flops; pass
     - 8 chains, 6,524 flops; pass
     - 8 chains, 6,526 flops; pass

Stage times
-----------

From the flow's logs (elapsed time of each step):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base chain (eight threads)
     - Speed grade (seven threads)
   * - Synthesis to placement
     - 10.7 min
     - 11.0 min
   * - Clock tree
     - 7.1 min
     - 8.1 min
   * - Global route
     - 8.2 min
     - 7.6 min
   * - Detailed route
     - 44.4 min
     - 41.8 min

After the base's route the chain made its repair stage, the 1.0 ECO (synthesis of the ECO RTL, patch, repair) and the
ID revision; the speed grade's chain ended with its repair stage. The sign-off phase began at about 05:13 and its
last own checks ended at 06:12.

Release bars
------------

At the same commit, whose rows of ``runs/signoff.csv`` the run left unchanged, ``signoff run CONFIGURATION -j 7
--release`` ran in the clone on each configuration, two at a time (the base and the speed grade 06:13 to 06:30, then
the 1.0 ECO and the ID revision to 06:49)::

    SIGNOFF PASS vertex_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vertex_compactor-1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vertex_compactor-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vertex_compactor-eco-id: 30 passed; not applicable: antenna, rebuilt, levels, faults

The pending list was empty. Each ``--release`` run emptied its configuration's folder under ``build/signoff``; the
figures above were copied from the recorded run's ``report.json`` files first.

Notes of these runs that are listed in the README's open items: the DRC deck ran on 47 of the die's 234 windows and
left 23,940 (base) and 23,968 (speed grade) markers in rules that stock blocks break too; the speed grade's markers
fall in 17 rules, one more than the base's, GATE.S.1 (11 markers at x = 140.0 to 140.1 um, y = 37.8 to 38.1 um).
Two mutants survive in every revision, as before.

Hand-off
--------

After the release bars, ``make handoff handoff-test handoff-speed-pins handoff-speed-arcs`` ran in the clone on four
threads (07:06 to 07:44, 2,259 s, exit 0). It wrote the views of all four revisions. Every model agreed with the
timer and the clock's sinks within 0.5 ps and the sinks with the clock report within 0.1 ps, at SS, TT and FF. The
hand-off step set no insertion figure of the base, 1.0 ECO or ID revision's models, and two a corner of the speed
grade's, the earliest ``clk`` insertion from ``store.banks[5].ram.macro/wclk``::

    handoff: ss clk earliest insertion (rise edge) set in the model from 241.33 ps to 219.33 ps, the arrival at store.banks[5].ram.macro/wclk, which is no register clock pin
    handoff: tt clk earliest insertion (rise edge) set in the model from 179.11 ps to 164.29 ps, the arrival at store.banks[5].ram.macro/wclk, which is no register clock pin
    handoff: ff clk earliest insertion (rise edge) set in the model from 144.02 ps to 132.87 ps, the arrival at store.banks[5].ram.macro/wclk, which is no register clock pin
    compare_pins: 794 pins with 836 shapes and the size 174.636 x 125.82 are equal

``make handoff-test`` failed its comparison on the late model and the late clock report as it should, and the pins
test failed on a moved, relayered and missing pin and a changed size. The base's and the speed grade's models are
byte for byte those written in the working build, so the arcs that the chip re-times (integration notes, section
Speed grade) are this run's too: at SS ``axi`` clock to output +132.1 ps, ``ahb`` setup -103.1 ps.
