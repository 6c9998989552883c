Run speed_7: the speed grade routed at 908 ps
=============================================

``make speed-repair`` at commit 9194e8a with ``speed/repair.mk`` added, on seven threads, from the clock tree
database of speed_6: global route, detailed route, fill, the final report with extracted parasitics, GDS, and the
repair stage on the routed database. A CI rehearsal ran beside the global and detailed route.

.. image:: speed_7.png

M5 (vertical) and M6 (horizontal) signal routing, from ``make picture PICTURE_STAGE=6_final PICTURE_LAYERS="M5 M6"``
on a copy of the routed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Global route and repair
     - 26.9 min
     - no overflow (M2 35.2%, M3 35.7%); setup -32.6 ps, hold +13.9 ps
   * - Detailed route
     - 55.0 min, 19.8 GB
     - 0 violations after 7 iterations (16,619, 2,003, 1,252, 26, 1, 1, 0)
   * - Final report, extracted
     - 5.0 min
     - setup -22.85 ps, TNS -4,390.9 ps at SS; hold +1.04 ps
   * - Repair stage, first try
     - stopped
     - repair_timing stopped with RSZ-0074 while rebuffering from the global routes (a route found to 2 of
       ``net9430``'s 3 pins)
   * - Repair stage, sizing and Vt swaps only
     - see below
     - setup -22.8 to -19.9 ps in the repair's own estimate (248 cells resized, 104 of them to another Vt)

Worst paths by unit at SS on the routed database before repair, from ``scripts/speed/unit_paths.tcl`` with the
extracted parasitics::

    unit                         endpoints  worst (ps)  worst path
    analyzer                            10        -7.1  analyzer.analyzer_data[95] -> analyzer.first_minimum[0][28]
    crossbar                             3        -9.4  crossbar.lane_permute[1] -> crossbar.lane_data[251]
    input axi_awready                   50       -15.1  axi_awready -> master.master_busy
    input axi_wready                   217       -12.9  axi_wready -> axi_wdata[67]
    packer                               7       -20.6  core_reset_sync.stages.data_out[0] -> packer.word_data[98]
    ready desc_ready                     -        40.3  to descriptors.entry[0].fields_above[17]

Cause
-----

Routing cost about 5 ps against the tree's repaired estimate on the internal paths, and the ready inputs came out
as the clock tree stage left them. What is left is spread over many endpoints (287 at this reading), in the packer,
the read crossbar, the analyzer and both ready inputs, with SLVT at its 20% cap of the swap script. The repair of
the routed database may only size and swap Vt, which recovers a few picoseconds.

Sign-off and own checks
-----------------------

``signoff run signoff/vertex_compactor_1100.toml -j 14`` on the repaired database (``speed_repair``) ended in
``SIGNOFF FAIL vertex_compactor-1100 (not signed off): 28 passed; failed: slack, record``. Both misses stand in
``signoff/pending``. The record fails because ``runs/signoff.csv`` has no row for the speed grade, which is written
only from a passing run::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.018827 ns (at least 0), axi_wready to axi_wdata[71]$_DFF_P_/D;
            221 of 14585 endpoints miss, by 1.66 ns in all
    PASS  frozen       6 of 6 items passed
    PASS  electrical, placement, macros, grid, routing, drc, lvs, power, ir, clocks, sdc, equiv, crossings,
          gatesim, bench, coverage, mutants, design, size, structure, corners, parasitics, constrained, exceptions,
          rtl, goals
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 4 of 22160 compare points rest on 20000 random cycles (descriptor_address[0],
            master.boundary_beats[0], master.burst_remaining[0] and 1 more)

The frozen check proves the drop-in: ports, pins, pin order, outline and the M8 and V7 layers equal the base
database's. The repair stage's own final report read -26.37 ps (TNS -3,732.6 ps) against -22.85 ps before it,
since the routing of 704 changed nets and the nets of 3,553 nearby cells moved other paths.

Own checks on the same database (``make speed-own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - Idle standard-cell power
     - 1.680 mW against 33.273 mW, 5.0%
     - pass
   * - Core skew
     - 79.8 ps at SS, 57.4 ps at TT, 46.1 ps at FF
     - pass, 0.2 ps under the limit at SS
   * - SLVT share
     - 20.2% of 58,325 cells
     - pass
   * - Starting utilization
     - 47.0% (46 +/- 1%)
     - fail
   * - Spare distance
     - 24.5 um largest, 20 clusters
     - pass
   * - Scan shift through every chain
     - 8 chains, 6,526 flops
     - pass
   * - Four-state reset simulation of the final netlist
     - no control output unknown after reset
     - pass
