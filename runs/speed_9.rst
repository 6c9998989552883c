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

Sign-off
--------

The routed database was copied into the folders that ``signoff/vertex_compactor_1100.toml`` names (``speed`` for the
synthesized netlist, equal byte for byte to speed_9's, and ``speed_repair``), with the base database of run
release_3 as the frozen start, and ``signoff run signoff/vertex_compactor_1100.toml -j 7 --record`` ran with an empty
pending list::

    PASS  slack        36 of 36 items passed
    PASS  frozen       6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 4 of 22160 compare points rest on 20000 random cycles (descriptor_address[0],
            master.boundary_beats[0], master.burst_remaining[0] and 1 more)
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vertex_compactor-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From its report: setup +20.676 ps at SS in func (+113.6 at TT, +156.9 at FF), hold +5.864 ps at FF (+19.8 at SS),
58,673 cells placed, 7,358.0 um2 of cells, 334,245 um of wire, 147.9 mW on the workload, IR drop 2.027% on VSS and
1.941% on VDD with each SRAM at 3.3 mW, clock skew 69.1 ps and insertion 383.9 ps at SS as sign-off measures them.

Own checks on the same database (``make speed-own-checks``, ``scripts/scan_shift_sim``,
``scripts/reset_xcheck/reset_xcheck.sh``), all pass::

    idle_power: standard cells 1.708 mW idle, 34.460 mW under load, ratio 5.0% (at most 15%)
    clock_report: core skew 72.1 ps among the registers on clk at SS (at most 80 ps), PASS   (TT 58.8, FF 51.6)
    ok   utilization  46.9% (46.0 +/- 1.0): 6581.8 um2 of cells, 132.1 of taps and 2996.2 of macros
    ok   slvt_share   23.4% of cells (at most 28.0%)
    ok   spare_distance 20 clusters, 6614 registers; largest distance 24.6 um, limit 30 um
    scan_shift_sim: 8 chains, 6526 flops, clocks clk ahb_hclk: PASS
    reset-xcheck PASS

Hand-off
--------

``make handoff-base handoff-speed`` in the working build wrote the base's views and the speed grade's abstract,
netlists, GDS, SPEF and SDC, and stopped at the speed grade's SS timing model: its clock insertion check found the
model's earliest insertion 22.0 ps after the earliest sink, the SRAM write clock of bank 5, which
``write_timing_model`` does not count (pending row ``handoff:vertex_compactor-1100:clock_insertion``).
``make handoff-speed-pins`` passed (794 pins, 836 shapes, same size). The arcs that the chip re-times are in the
integration notes, section Speed grade.

In the next session the hand-off step was changed to set a model's insertion figure from the sink where that sink is
no register clock pin (``scripts/handoff/timing_model.tcl``, section Sinks that the model leaves out). ``make
handoff-speed`` on this database then passed at all three corners (3 minutes) and set two figures a corner, the
earliest ``clk`` insertion at the rising and falling edge, for example at SS::

    handoff: ss clk earliest insertion (rise edge) set in the model from 241.33 ps to 219.33 ps, the arrival at store.banks[5].ram.macro/wclk, which is no register clock pin
    handoff: ss clk earliest insertion (fall edge) set in the model from 255.67 ps to 239.25 ps, the arrival at store.banks[5].ram.macro/wclk, which is no register clock pin
    handoff: vertex_compactor_ss.lib agrees with the timer and the clock's sinks within 0.5 ps, and the sinks with the clock report within 0.1 ps

The base's models, written again by the changed step, are byte for byte those written before (no figure set), and
``make handoff-test`` and ``make handoff-speed-arcs`` passed with the arcs given in the integration notes. The pending
row was removed.

Not done here
-------------

This database was not built from a clean checkout: the run started from speed_8's placement, copied from release_3's
build, whose synthesis, floorplan and placement settings are the same. The release run of 1.2 is to rebuild it in one
make with the other three revisions and show it equal to this one (``runs/release_3.sha256``).
