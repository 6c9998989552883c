Run release_6: the release run of 1.3 from a clean checkout
==========================================================

A fresh clone of commit 5f2977a (the base at its released outline) beside the shared folder, with ``build/`` a link
to an empty folder under ``/var/cache``, then ``make signoff SIGNOFF_ARGS=--record`` at 00:08. The clone was brought
forward by ``git pull`` while stages ran, and each later make redid only the stages whose inputs' content had
changed (the stamps hold hashes). No stage was made outside this clone, and nothing was copied into its build.

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - What ran
   * - 00:08
     - 5f2977a
     - ``make signoff SIGNOFF_ARGS=--record``
   * - 00:28
     - 3b1cdd0
     - the same make again (the speed grade's per-leaf ready clock delay); the session ended in the base's detailed
       route, which was not finished
   * - 02:12
     - c2241af
     - ``make -j1 eco-id``: the base from its detailed route (the stages before it were unchanged), finish, repair,
       then the 1.0 ECO
   * - 02:51
     - 3c6211f
     - ``make -j1 speed-repair``: the speed grade from synthesis (its settings changed), beside the base chain
   * - 03:47
     - 9c34f18
     - ``make -j1 eco-id`` again from the 1.0 ECO's repair stage, which had stopped (below); its detailed route
       was killed by the kernel for want of memory (three detailed routes and a sign-off run in 47 GB)
   * - 04:11
     - 9c34f18
     - the base's half of ``make signoff-base-eco SIGNOFF_ARGS=--record`` (sign-off, own checks, scan shift, reset
       simulation), and once the chain had ended the 1.0 ECO's half, by a script that runs the recipe's lines
   * - 04:35
     - 9c34f18
     - ``make -j1 eco-id`` from the 1.0 ECO's repair stage once more, after the speed grade's detailed route had
       ended: the 1.0 ECO and the ID revision
   * - 05:14
     - 3dd4837
     - ``make signoff-speed-id``'s recipe in the same way; the speed grade's sign-off first stopped with SIGNOFF
       ERROR on a pending row whose key signoff does not read, and its second run read the miss below
   * - 05:28
     - 699610d
     - ``make -j1 speed-repair``: the speed grade's repair stage again, with a BUFx12 clock delay edit
   * - 05:55
     - 699610d
     - the speed grade's sign-off: setup passed, port skew 46.6 ps at SS against 45.4 ps on the delayed register;
       stopped once that had been read
   * - 06:10
     - 364cb38
     - ``make -j1 speed-repair``: the repair stage again, with a BUFx3 in place of the BUFx12
   * - 06:32
     - 364cb38
     - the speed grade's sign-off, own checks, scan shift, reset simulation and hand-off views

The commits after 3c6211f change no input of the base's stages, so the base database is the one made from
5f2977a's inputs; the 1.0 ECO's inputs changed at 9c34f18, the ID revision's at 25d1135 and the speed grade's at
3c6211f, 699610d and 364cb38. The later commits change documents and the pending list only.

What each revision met
----------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Result
     - What the run showed
   * - Base
     - SIGNOFF PASS, 28 passed; setup +22.7 ps at SS, hold +7.1 ps at FF in both modes
     - At its released outline (174.636 x 125.820 um). Clock tree stage +6.0 ps after its repair, global route
       +10.7 ps with no overflow (19.8% of the resources used), detailed route 44 minutes with 0 violations, repair
       stage unchanged
   * - 1.0 ECO
     - SIGNOFF PASS, 29 passed; setup +19.1 ps at SS, hold +7.4 ps at FF; 114 cells added, 5 resized, 1 moved, 138
       removed, 1,512 nets rerouted
     - The patch's x1 spares drove long nets, and the ECO stage, which times its new nets without parasitics, left
       -125.2 ps into ``master.check_end[27]`` (slews up to 180 ps). The ECO repair stage then stopped in its
       rebuffering (RSZ-0074, a global route found to 1 of a net's 2 pins). At 9c34f18 it sizes and swaps only:
       11 cells resized, 2 pin swaps, +25.4 ps on its estimate, incremental route with 0 markers
   * - ID revision
     - SIGNOFF PASS, 29 passed; setup +18.9 ps at SS, hold +7.5 ps at FF; nothing added, removed, resized or
       moved, 9 nets rerouted; the ID detour +542.7 ps at SS and +60.5 ps of hold at FF
     - The metal-only stage now leaves out the rule check's markers that the unchanged 1.0 ECO database has too
       (25d1135). The first plan (``spare_master_14`` and ``spare_master_23``, 78 and 90 um from the registers)
       passed in its third pass: pass 1 left 1 new marker (corner spacing between ``net388`` and the held
       ``_05781_``), pass 2, with that net routed as a signal net, 3 others, and pass 3 none (57 markers in the box,
       every one also in the unchanged database). One nearby net, ``_13528_``, was rerouted
   * - Speed grade
     - SIGNOFF PASS, 29 passed; setup +3.9 ps at SS, hold +1.2 ps at FF, port skew 40.8 ps at SS (limit 45.4 ps)
     - The cone behind ``axi_awready`` was moved beside its pin (3c6211f): clock tree stage +1.2 ps after its repair
       (SLVT 26.0%), global route -6.3 ps on one endpoint with no overflow (22.1% used), detailed route 57 minutes
       with 0 violations, final report -11.0 ps with 8 slew misses. The repair stage (sizing only) mended the slews
       and routed with 0 markers, but sign-off read -9.7 ps at SS on ``axi_awready`` into ``master.master_busy``,
       13 gates after the pin. One BUFx12 on that register's clock pin (``speed/clock_delay.tcl``, the repair stage's ECO
       edit, 699610d) met setup but put the register 46.6 ps after the mean arrival, over port skew; read on that
       database, a BUFx3 gave +9.0 ps and 40.8 ps, and the stage run again with it (364cb38) signed off

The trial speed_aw
------------------

Before 3c6211f, the cone move was tried in the working build (flow variant ``speed_aw``), from copies of release_6's
speed grade synthesis and floorplan, whose inputs 3c6211f leaves as they were, through the clock tree stage::

    Ready cone: 587 cells (152 registers) behind axi_awready over 120.6..170.9 x 22.5..105.7 um
    Ready cone: 587 cells moved into 161.0..172.2 x 92.5..123.4 um
    worst slack max 1.18
    worst slack min 14.55

against -45.5 ps at the same stage of release_6 at 3b1cdd0 without the move, where the path from ``axi_awready``
into ``master.master_busy`` spent 25 ps in two long wires, and the path into the burst address 150 ps in buffers
along the issue enable. The W channel's port registers sat 17 to 33 ps after the mean arrival. Release_6's own clock
tree stage at 3c6211f gave the same +1.18 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - 1.0 ECO
     - ID revision
     - Speed grade
   * - Core skew at SS, TT, FF (at most 80 ps)
     - 75.0, 55.2, 45.2 ps
     - 75.5, 55.6, 45.6 ps
     - 75.5, 55.6, 45.6 ps
     - 75.4, 54.0, 43.1 ps
   * - Idle against load (at most 15%)
     - 1.454 / 28.027 mW, 5.2%
     - 1.454 / 28.018 mW, 5.2%
     - 1.457 / 28.022 mW, 5.2%
     - 1.724 / 34.040 mW, 5.1%
   * - Utilization, Vt mix
     - 46.1%; SLVT 7.8% of 55,598 cells
     - 46.1%; SLVT 7.8% of 55,574 cells
     - 46.1%; SLVT 7.8% of 55,574 cells
     - 46.8%; SLVT 23.6% of 59,694 cells; spares within 24.5 um of every register
   * - Scan shift, four-state reset simulation
     - 8 chains, 6,532 flops; pass
     - 8 chains, 6,530 flops; pass
     - 8 chains, 6,530 flops; pass
     - 8 chains, 6,532 flops; pass

Hand-off views
--------------

``make handoff-base``, ``handoff-eco``, ``handoff-eco_id`` and ``handoff-speed`` in the clone, each once its
sign-off and own checks had ended, then ``make handoff``, which found every view up to date. Every timing model
agreed with the timer and the clock's sinks within 0.5 ps at SS, TT and FF, and the sinks with the clock report
within 0.1 ps; no model figure had to be set by the step (``0 clock insertion figures of the model set from sinks
that write_timing_model leaves out`` for every revision and corner). The hand-off IR drop read 1.16% on VDD and 1.00%
on VSS for the base, 1.0 ECO and ID revisions and 1.28% and 1.10% for the speed grade. ``make handoff-speed-pins``::

    compare_pins: 794 pins with 836 shapes and the size 174.636 x 125.82 are equal

CI's test command passed on a fresh clone of 48fb3da with an empty HOME in 1,011 s, beside the speed grade's repair
stage, the start of its sign-off and the hand-off step, and alone on the machine on a fresh clone of 1c59298 in 993 s.

Pictures
--------

.. figure:: release_6_units.png
   :width: 480

   The base database of this run, coloured by unit (``make unit-picture``).

.. figure:: release_6_speed_units.png
   :width: 480

   The speed grade's database of this run before its last repair stage: the address channel's cone sits in the
   north-east corner beside its pins.
