Run release_7: the release run of 1.3 in one make from a clean checkout
======================================================================

A fresh clone of commit bc22026 beside the shared folder, with ``build/`` a link to an empty folder under
``/var/cache``, then one ``make signoff SIGNOFF_ARGS=--record``: the base chain to the ID revision on eight threads
and the speed grade beside it on seven, then the four sign-off runs in two chains of six threads, each with the own
checks of its database. Start 08:05:55, end 11:30:05 (204.2 minutes). Exit 0. Nothing else ran on the machine
except single-threaded timing sessions on run release_6's databases for the integration notes.

Commit bc22026 differs from run release_6's last commit (364cb38) in the clock tree stage, whose branch for the
removed ready clock delay script went, and in documents. No configuration set that branch's variable.

.. list-table::
   :header-rows: 1

   * - Time
     - Step
   * - 08:06
     - synthesis of the base and the speed grade
   * - 09:18, 09:23
     - base routed database, then its repair stage
   * - 09:32, 09:56
     - speed grade routed database, then its repair stage
   * - 10:02, 10:20
     - 1.0 ECO repair stage, ID revision's metal-only stage
   * - 10:47
     - base and speed grade sign-off reports
   * - 11:19
     - 1.0 ECO and ID revision sign-off reports
   * - 11:30
     - own checks of the last two ended; make exited 0

Verdicts
--------

::

    SIGNOFF PASS vertex_compactor-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vertex_compactor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vertex_compactor-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vertex_compactor-eco-id: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote each configuration's row of ``runs/signoff.csv`` again, and ``git status`` in the clone showed no
change, so the rows that run release_6 recorded stand as this run measured them. Every own check passed on all four
databases, with the figures of run release_6: core skew at SS 75.0, 75.5, 75.5 and 75.4 ps (at most 80), idle
against load 5.2, 5.2, 5.2 and 5.1% (at most 15%), utilization 46.1% with 7.8% SLVT on the base and 23.6% SLVT on
the speed grade, spares within 24.5 um of every register of the speed grade, scan shift through all 8 chains (6,532
flops in the base and speed grade, 6,530 in the 32-byte revisions) and the four-state reset simulation.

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
    manifest-check: 13 files as in runs/release_6.sha256

So the four databases of 1.3 are those of run release_6, now made by one uninterrupted make of one commit. Their
figures, layouts and hand-off views are release_6's (``release_6.rst``, ``release_6_units.png``). ``make handoff``
was not run in this clone, since its inputs are the same databases.

Release bars
------------

Once the make had ended, the pending row of the clean run left (commit 8daa007, which changes no build input), the
clone was brought to that commit, and ``signoff run CONFIG -j 7 --release --out build/signoff_release/NAME`` ran on
each configuration, two at a time (11:38 to 12:16)::

    SIGNOFF PASS vertex_compactor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vertex_compactor-1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vertex_compactor-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vertex_compactor-eco-id: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed on each (35 of 35 items on the base): the committed rows of ``runs/signoff.csv`` are this run's.

Not run here
------------

``make handoff`` and its comparisons (``handoff-test``, ``handoff-speed-pins``, ``handoff-speed-arcs``) did not run
in this clone, since the views of these databases are run release_6's. CI's test command passed in its rehearsal on
a fresh clone of 4797419 with an empty HOME, alone on the machine, in 1,059 s.
