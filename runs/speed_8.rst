Run speed_8: second routed attempt at 908 ps
============================================

The speed grade of commit 66a5cda, built by ``make signoff SIGNOFF_ARGS=--record`` in the clean release run
release_3 (seven threads beside the base chain's eight). It differs from speed_7 in two settings of
``speed/config.mk``:

- SLVT on the cells of paths under 50 ps of setup slack before the tree's repair, up to 26% of the cells (speed_7:
  under 25 ps, up to 20%). speed_7 reached its cap with idle power at 5.0% of its 15% limit, and every unit that
  missed after routing (packer, read crossbar, analyzer and both ready inputs) had cells on the cap's wrong side.
- The multiplexers ahead of the 736 registers that stay out of the clock gates are mapped by ABC's area mapping
  (``speed/abc_free_mux.script``) in place of the delay script, which had picked x2 drives and SLVT for them. This
  took 20 um2 of cells off the floorplan and the starting utilization from 47.02% to 46.92%.

Synthesis is otherwise the same: the base netlist that the release run synthesized equals, byte for byte, the one
synthesized before the change to ``flow/synth.tcl``.

Clock tree stage
----------------

From the flow's log (``4_1_cts.log``) and ``scripts/speed/unit_paths.tcl`` on ``4_cts.odb`` (placement parasitics,
clock wires as M5)::

    Vt swap: 9121 cells to SLVT; 13697 of 52684 cells SLVT (26.0%)
    repair_timing -setup_margin 25 ...   final WNS -6.107 ps, 596 endpoints inside the 25 ps margin
    worst slack max -6.52    worst slack min 14.89

    unit                         endpoints  worst (ps)  worst path
    input axi_awready                    1        -6.5  axi_awready -> master.master_busy$_DFF_P_/D
    ready axi_wready                     -         0.1  to master.k_data[176]$_DFF_P_/D
    ready desc_ready                     -        37.9  to descriptors.entry[0].fields_above[5]$_DFF_P_/D

No path inside the block is under +10 ps, against -12.5 ps (analyzer) in speed_6; the worst is one ready path,
-6.5 ps against -17.9 ps. Core skew at SS on the tree's estimate is 59.3 ps (own clock report on ``4_cts.odb``).
Hold repair added 5,133 buffers (3.7% of area).

Global route and detailed route
-------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Global route and repair
     - 19.1 min
     - no overflow (20.1% of resources used); setup -14.2 ps (``master.master_busy``), 795 endpoints inside the
       25 ps margin
   * - Detailed route
     - 48.7 min, 20.6 GB
     - 0 violations
   * - Final report, extracted
     - 3.7 min
     - setup -17.81 ps at SS; hold +7.92 ps
   * - Repair stage (sizing and Vt only)
     - stopped
     - 119 cells resized, then the incremental global route found overflow and stopped the stage (``[ERROR GRT-0116]
       Global routing finished with congestion``); no repaired database, so the release run could not sign the
       speed grade off

Worst paths by unit at SS on the routed database, from ``scripts/speed/unit_paths.tcl`` with the flow's extracted
parasitics::

    unit                         endpoints  worst (ps)  worst path
    analyzer                             3        -1.7  analyzer.analyzer_data_half$_DFF_P_ -> analyzer.first_zigzag[17]$_DFF_P_/D
    input axi_awready                    1        -9.7  axi_awready -> master.master_busy$_DFF_P_/D
    input axi_wready                    75       -17.8  axi_wready -> master.k_data[176]$_DFF_P_/D
    ready desc_ready                     -        35.2  to descriptors.entry[0].fields_above[5]$_DFF_P_/D

Cause
-----

Inside the block the wider SLVT window worked: the packer, read crossbar and lane paths all met, and the analyzer
missed by 1.7 ps on 3 endpoints. What is left is the two ready inputs. The path from ``axi_wready`` is four gates of
enable logic, a two-level buffer tree over the W data registers along the east edge and the register's
multiplexer, about 298 ps from the pin, and routing took 18 ps from it. The timing of that path shows where the
rest goes: the port budget counts from the registers' mean clock arrival (406 ps at SS), and the W data registers,
on the output clock gate's tree, are clocked at 331 ps::

    406.1   lane_residuals[31]$_DFF_P_/CLK    reference for the port budget (mean arrival)
    906.1 v input external delay (500 ps)
    934.1 v input417/Y (BUFx16f_ASAP7_75t_SL)          buffer at the pin
   1074.9 v _89109_/Y (AND2x6_ASAP7_75t_SL)            enable logic
   1155.1 v place6408/Y (BUFx12f_ASAP7_75t_SL)         buffer tree
   1209.3 v master.k_data[176]$_DFF_P_/D
   1239.5   master.k_data[176]$_DFF_P_/CLK            908 + 331.5 ps
   -17.8    slack

The 704 registers with a path from either ready input (on 70 clock leaves, 62 of them shared with one to four other
registers) start paths with at least 40.4 ps of setup slack, between two of them, and 68.7 ps to any other
endpoint; their outputs to the AXI ports have 90.6 ps. So they can be clocked later, which is the third attempt
(run speed_9).
