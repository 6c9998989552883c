Runs
====

Each run was made with the Makefile of its commit, on eight threads. Slack is at the slow corner with derates and
uncertainty. Hold before the clock tree is with ideal clocks and not repaired. Area includes the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
   * - `synth_count <synth_count.rst>`_
     - synthesis
     -
     -
     -
     -
     -
     - 8,804 um2
     - 48,561
   * - `place_1 <place_1.rst>`_
     - detailed placement
     - -290 ps
     - -290 ps
     - -16.6 ps
     - not routed
     - not run
     - 8,797 um2 (46%)
     - 45,429
   * - `place_2 <place_2.rst>`_
     - detailed placement, CI check failed
     - not reported
     - not reported
     - not reported
     - not routed
     - not run
     -
     -
   * - `place_3 <place_3.rst>`_
     - detailed placement, CI and early checks passed
     - -3.5 ps
     - -7.7 ps
     - -11.8 ps
     - not routed
     - not run
     - 9,435 um2 (48%)
     - 47,343
   * - `place_4 <place_4.rst>`_
     - detailed placement
     - -57.4 ps
     - -130.7 ps
     - -15.1 ps
     - not routed
     - not run
     - 9,546 um2 (48%)
     - 48,103
   * - `cts_1 <cts_1.rst>`_
     - global route
     - -16.0 ps
     - -31.7 ps
     - +10.0 ps
     - 0
     - not run
     - 10,111 um2 (51%)
     - 53,920
   * - `route_1 <route_1.rst>`_
     - GDS
     - -20.9 ps
     - -104.9 ps
     - +1.1 ps
     - 0
     - 0
     - 10,042 um2 (48%)
     - 57,796
   * - `signoff_1 <signoff_1.rst>`_
     - sign-off of route_1, failed on slack and port buffers
     - -20.9 ps
     - -104.9 ps
     - -51.8 ps (shift)
     - 0
     - 0
     - 10,042 um2 (48%)
     - 57,796
   * - `eco_1 <eco_1.rst>`_
     - repair on route_1, routing stopped (DRT-1231)
     - +5.5 ps after repair, not routed
     -
     - +22.7 ps (shift, rst_n)
     -
     - 648 when stopped
     -
     -
   * - `route_2 <route_2.rst>`_
     - GDS (ECO not routed)
     - +10.0 ps
     - 0
     - +1.0 ps
     - 0
     - 0
     - 10,079 um2 (48%)
     - 58,153
   * - `signoff_2 <signoff_2.rst>`_
     - sign-off of route_2, failed on shift hold, FF slew and RTL matching
     - +10.0 ps
     - 0
     - -24.4 ps (shift)
     - 0
     - 0
     - 10,079 um2 (48%)
     - 58,153
   * - `rtl_match_1 <rtl_match_1.rst>`_
     - RTL check alone, netlists with and without ``synth -nordff``
     -
     -
     -
     -
     -
     -
     -
   * - `route_3 <route_3.rst>`_
     - GDS, repair stage found nothing failing
     - +19.7 ps
     - 0
     - +2.2 ps
     - 0
     - 0
     - 10,049 um2 (49%)
     - 53,235
   * - `signoff_3 <signoff_3.rst>`_
     - sign-off of route_3: every measured item passed, failed only on seven stale pending rows
     - +22.2 ps
     - 0
     - +0.03 ps
     - 0
     - 0
     - 10,049 um2 (49%)
     - 53,235
   * - `own_checks_3 <own_checks_3.rst>`_
     - own checks on route_3, all pass
     -
     -
     -
     -
     -
     -
     -
   * - `repair_1 <repair_1.rst>`_
     - post-route repair probes on route_3 and clean_1: the router's markers with no edit, and with the clock rule off
     -
     -
     -
     -
     - 663 with no edit, 0 with the rule off
     -
     -
   * - `clean_1 <clean_1.rst>`_
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +15.7 ps
     - 0
     - +3.4 ps
     - 0
     - 0
     - 10,228 um2 (49%)
     - 55,580
   * - `clean_2 <clean_2.rst>`_
     - ``make signoff`` at d1af785 in clean_1's checkout: only the repair stage redone, SIGNOFF PASS
     - +15.7 ps
     - 0
     - +3.4 ps
     - 0
     - 0
     - 10,228 um2 (49%)
     - 55,580
   * - `eco32_1 <eco32_1.rst>`_
     - ECO (32-byte block ends) on clean_1's database, routed, sign-off: setup and frozen clock tree fail
     - -199.6 ps
     - -1.21 ns
     - 
     - 0
     - 0
     - 
     - 163 added
   * - `eco32_2 <eco32_2.rst>`_
     - ECO logic mapped again for delay alone, routed
     - -212.6 ps
     - 
     - 
     - 0
     - 0
     - 
     - 157 added
   * - `eco32_3 <eco32_3.rst>`_
     - ECO with deep points mapped again, routed
     - -3.5 ps (untouched path)
     - -5.3 ps
     - 
     - 0
     - 0
     - 
     - 153 added
   * - `eco32_4 <eco32_4.rst>`_
     - ECO repair stage, sign-off (all measured checks pass), own checks, hand-off views
     - +8.3 ps
     - 0
     - +9.7 ps
     - 0
     - 0
     - 10,231 um2 (49%)
     - 55,591
   * - `handoff_1 <handoff_1.rst>`_
     - hand-off views of the base revision
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release_1 <release_1.rst>`_
     - ``make signoff`` of both revisions from a clean checkout: SIGNOFF PASS on both, own checks pass
     - +15.7 / +8.3 ps
     - 0
     - +3.4 / +9.7 ps
     - 0
     - 0
     - 10,228 / 10,231 um2 (49%)
     - 55,568 / 55,591
   * - `eco_id_1 <eco_id_1.rst>`_
     - ID revision's metal-only stage on the 1.0 ECO database, sign-off (all measured checks pass), own checks
     - +8.3 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 10,231 um2 (49%)
     - 55,591 (none changed)
   * - `release_2 <release_2.rst>`_
     - ``make signoff`` of all three revisions from a clean checkout: SIGNOFF PASS on all three, own checks pass
     - +15.7 / +8.3 / +8.3 ps
     - 0
     - +3.4 / +9.7 / +9.8 ps
     - 0
     - 0
     - 10,228 / 10,231 / 10,231 um2 (49%)
     - 55,568 / 55,591 / 55,591
   * - `speed_1 to speed_6 <speed_1.rst>`_
     - 1.1 GHz speed grade at 908 ps, on seven threads, to the clock tree stage: levers in order of cost
     - -90.8 to -17.9 ps after the tree's repair
     - 
     - 
     - 
     - 
     - 
     - 56,558 to 57,977
   * - `speed_7 <speed_7.rst>`_
     - 1.1 GHz speed grade routed at 908 ps (dev build, seven threads), repair stage sizing and Vt only, sign-off
       SIGNOFF FAIL (slack, record)
     - -18.8 ps (sign-off, SS)
     - -1.66 ns (221 endpoints)
     - +6.1 ps
     - 0
     - 0
     - 
     - 
   * - `speed_8 <speed_8.rst>`_
     - 1.1 GHz speed grade, attempt 2 (SLVT under 50 ps up to 26%), routed in run release_3 on seven threads;
       repair stage stopped (GRT-0116)
     - -17.81 ps (flow's final report, SS)
     - 
     - +7.92 ps
     - 0
     - 0
     - 
     - 
   * - `release_3 <release_3.rst>`_
     - ``make signoff`` of all four revisions in one make from a clean checkout (commit 66a5cda): SIGNOFF PASS on
       the three released revisions with the same figures, own checks pass; the speed grade had no database
     - +15.7 / +8.3 / +8.3 ps
     - 0
     - +3.4 / +9.7 / +9.8 ps
     - 0
     - 0
     - 10,228 / 10,231 / 10,231 um2 (49%)
     - 55,568 / 55,591 / 55,591
   * - `speed_9 <speed_9.rst>`_
     - 1.1 GHz speed grade, attempt 3 (ready registers clocked two delay buffers later), working build, seven
       threads: SIGNOFF PASS, own checks pass
     - +20.7 ps (sign-off, SS)
     - 0
     - +5.9 ps
     - 0
     - 0
     - 10,354 um2 (51%)
     - 58,673
   * - `release_4 <release_4.rst>`_
     - Release run of 1.2: ``make signoff`` of all four revisions in one make from a clean checkout (commit
       717bcb6), SIGNOFF PASS on all four, own checks pass, every netlist and DEF byte for byte as before
     - +15.7 / +8.3 / +8.3 / +20.7 ps
     - 0
     - +3.4 / +9.7 / +9.8 / +5.9 ps
     - 0
     - 0
     - 10,228 / 10,231 / 10,231 / 10,354 um2
     - 55,568 / 55,591 / 55,591 / 58,673
   * - `release_5 <release_5.rst>`_
     - The repairs of 1.3 through a new run of all four revisions (clone of d00c556, brought forward to 8a7dda0 and
       dde61d9): base SIGNOFF PASS at an outline 0.216 um narrower than the released one; speed grade SIGNOFF FAIL
       (frozen against that base, port skew 61.7 ps); 1.0 ECO SIGNOFF PASS; ID revision not made
     - +27.8 / +16.1 / - / +5.6 ps
     - 0
     - +3.5 / +8.8 / - / +5.3 ps
     - 0
     - 0
     - 
     - 55,735 / 55,711 / - / 59,799
   * - speed_aw (trial, record in `release_6 <release_6.rst>`_)
     - The speed grade's clock tree stage with the cone behind ``axi_awready`` moved beside its pin, from release_6's
       synthesis and floorplan in the working build
     - +1.2 ps
     - 0
     - +14.6 ps
     - 
     - 
     - 
     - 
   * - `release_6 <release_6.rst>`_
     - Release run of 1.3: all four revisions from one clean clone, brought forward from 5f2977a to 364cb38 while
       its stages ran; SIGNOFF PASS on all four, own checks pass
     - +22.7 / +19.1 / +18.9 / +3.9 ps
     - 0
     - +7.1 / +7.4 / +7.5 / +1.2 ps
     - 0
     - 0
     - 
     - 55,598 / 55,574 / 55,574 / 59,694
   * - `release_7 <release_7.rst>`_
     - Release run of 1.3 in one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of bc22026: SIGNOFF PASS
       on all four, own checks pass, every database byte for byte release_6's; ``signoff run --release`` passes on
       all four
     - +22.7 / +19.1 / +18.9 / +3.9 ps
     - 0
     - +7.1 / +7.4 / +7.5 / +1.2 ps
     - 0
     - 0
     - 
     - 55,598 / 55,574 / 55,574 / 59,694
