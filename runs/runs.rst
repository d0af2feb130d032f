Runs
====

One row for each run that decided something. Slacks are at SS with the
functional constraints, derates and uncertainty, on estimated wires, and
before the clock tree they are taken with ideal clocks. Figures that rest on
the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `First placement <first_placement.rst>`_
     - Placement
     - -27.9
     - -41.6
     - not judged
     - 0 (trial global route)
     - not run
     - 6,796
   * - `Second placement <second_placement.rst>`_
     - Placement
     - +40.6
     - 0
     - not judged
     - 0 (trial global route)
     - not run
     - 5,923
   * - `First route <first_route.rst>`_
     - GDS
     - +2.6 (global route)
     - 0
     - +9.3 (FF, global route)
     - 0 (adjustment 0)
     - 1 router marker
     - 7,601 (synthesized, with scan flops)
   * - `First whole sign-off <first_signoff.rst>`_, first run
     - GDS, whole sign-off (open on drc)
     - +10.7 (extracted)
     - 0
     - +7.8 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 2,277 deck
     - 8,557.6 (final)
   * - `First whole sign-off <first_signoff.rst>`_, after the via stack fix
     - GDS, SIGNOFF PASS (commit 62a759f)
     - +32.1 (extracted)
     - 0
     - +7.3 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,486.2 (final)
   * - `Routing margin <routing_margin.rst>`_, M3 to M7 at 0.15 (best derate)
     - Detailed route
     - +10.1 (global route)
     - 0
     - +9.4 (FF, global route)
     - 1 (adjustment 0.15)
     - 0 router
     - not judged
   * - `Routing margin <routing_margin.rst>`_, adjustment 0 (kept)
     - Detailed route
     - +10.1 (global route)
     - 0
     - +8.8 (FF, global route)
     - 0 (adjustment 0)
     - 0 router
     - not judged
   * - `Post-route ECO <eco_stage.rst>`_, setup margin 50 ps on a copy
     - ECO database
     - +38.0 (extracted, new session)
     - 0
     - +9.5 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router
     - not judged
   * - `Hand-off views <handoff_views.rst>`_
     - Views read as their users would
     - +21.6 (Liberty session, SS)
     - 0
     - not judged
     - not judged
     - not run
     - not judged
   * - `Closure sign-off <closure_signoff.rst>`_, clean checkout
     - GDS, SIGNOFF PASS (commit 568b5c5)
     - +32.1 (extracted)
     - 0
     - +7.3 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,486.2 (final)
   * - `Release 1.0 <release_1_0.rst>`_, clean checkout, release bars
     - GDS, SIGNOFF PASS (commit 8ac8ea9, release 1.0)
     - +32.1 (extracted)
     - 0
     - +7.3 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,486.2 (final)
   * - `Compact outline <compact_outline.rst>`_, tap banks in a south row
     - Global route
     - +11.0 (global route)
     - 0
     - +8.7 (global route)
     - 0 (adjustment 0)
     - not run
     - 7,601 (synthesized, with scan flops)
   * - `Compact outline <compact_outline.rst>`_, tap banks in staggered pairs
     - Global route
     - +24.5 (global route)
     - 0
     - +8.4 (global route)
     - 0 (adjustment 0)
     - not run
     - 7,601 (synthesized, with scan flops)
   * - `Compact outline <compact_outline.rst>`_, staggered pairs, whole
       sign-off
     - GDS, SIGNOFF PASS (``autonoe_pre_compact``)
     - +40.0 (extracted)
     - 0
     - +8.1 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,463.3 (final)
   * - `Release 1.1 <release_1_1.rst>`_, clean checkout, release 1.0
       outline
     - GDS, SIGNOFF PASS (commit c50630d)
     - +32.1 (extracted)
     - 0
     - +7.3 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,486.2 (final)
   * - `Release 1.1 <release_1_1.rst>`_, clean checkout, compact outline
     - GDS, SIGNOFF PASS (commit c50630d)
     - +40.0 (extracted)
     - 0
     - +8.1 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,463.3 (final)
   * - `Release 1.1 <release_1_1.rst>`_, clean checkout, release bars, both
       outlines
     - GDS, SIGNOFF PASS (commit afa33d2, release 1.1)
     - +32.1 and +40.0 (extracted)
     - 0
     - +7.3 and +8.1 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,486.2 and 8,463.3 (final)
   * - `Speed grade first runs <fast_first_runs.rst>`_, release 1.0's RTL at
       800 ps, four threads
     - Global route
     - +11.5 (global route)
     - 0
     - +9.5 (global route)
     - 0 (adjustment 0)
     - not run
     - 8,841 (global route)
   * - `Speed grade first runs <fast_first_runs.rst>`_, release 1.0's RTL at
       800 ps, six threads
     - GDS, sign-off of slack, power, drop and clocks (drop fails: 2.19%,
       2.36%)
     - +19.5 (extracted)
     - 0
     - +8.5 (FF, extracted)
     - 0 (adjustment 0)
     - not judged
     - 8,826 (global route)
   * - `Speed grade first runs <fast_first_runs.rst>`_, bias unit stages and
       denser grid
     - GDS, sign-off of slack, power, drop and clocks (drop 0.65%, 0.59%)
     - +15.6 (extracted)
     - 0
     - +7.4 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router
     - 8,712.6 (final)
   * - `Speed grade sign-off <fast_signoff.rst>`_, whole sign-off
     - GDS, SIGNOFF FAIL, then SIGNOFF OPEN with the locked testbench's
       control run and the checks that need it on the pending list
     - +15.6 (extracted)
     - 0
     - +7.4 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,712.6 (final)
   * - `Release 1.2 <release_1_2.rst>`_, clean checkout, release 1.0 and
       compact outline, with and without the release bars
     - GDS, SIGNOFF PASS (commit cad2683, release 1.2)
     - +32.1 and +40.0 (extracted)
     - 0
     - +7.3 and +8.1 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,486.2 and 8,463.3 (final)
   * - `Release 1.2 <release_1_2.rst>`_, clean checkout, speed grade
     - GDS, SIGNOFF OPEN, and SIGNOFF FAIL under the release bars (the
       control run and the checks that need it)
     - +15.6 (extracted)
     - 0
     - +7.4 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,712.6 (final)
   * - `Testbench stop case across core periods <bench_periods.rst>`_,
       whole sign-off of the three configurations
     - GDS, SIGNOFF PASS for all three (commit 5d806de)
     - +32.1, +40.0 and +15.6 (extracted)
     - 0
     - +7.3, +8.1 and +7.4 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,486.2, 8,463.3 and 8,712.6 (final)
   * - `Release 1.3 <release_1_3.rst>`_, clean checkout, release bars, all
       three configurations
     - GDS, SIGNOFF PASS (commit b5384ec, release 1.3)
     - +32.1, +40.0 and +15.6 (extracted)
     - 0
     - +7.3, +8.1 and +7.4 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,486.2, 8,463.3 and 8,712.6 (final)
   * - `Power recovery <power_recovery.rst>`_, run 1, ICGx1 at each macro,
       release 1.0
     - GDS, sign-off power (52.30 mW)
     - +19.0 (ECO stage)
     - 0
     - +8.5 (FF, ECO stage)
     - 0 (adjustment 0)
     - not judged
     - not judged
   * - `Power recovery <power_recovery.rst>`_, run 3, ICGx8DC one level up
       at the macro pin, whole sign-off of release 1.0, compact outline and
       speed grade
     - GDS, SIGNOFF PASS (release 1.0, compact), SIGNOFF FAIL on the speed
       grade's port-register skew (73.3 ps)
     - +37.3, +33.0 and +18.6 (extracted)
     - 0
     - +9.2, +4.5 and +7.3 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,460.7, 8,472.1 and 8,757.7 (final)
   * - `Power recovery <power_recovery.rst>`_, run 4, gates beside the
       tapped buffer (kept), all three configurations
     - GDS, SIGNOFF PASS for all three
     - +32.1, +32.1 and +16.6 (extracted)
     - 0
     - +8.3, +8.7 and +8.8 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,515.4, 8,418.4 and 8,880.1 (final)
   * - `Release 1.4 <release_1_4.rst>`_, clean checkout, release bars, all
       three configurations
     - GDS, SIGNOFF PASS (commit 472d413, release 1.4)
     - +32.1, +32.1 and +16.6 (extracted)
     - 0
     - +8.3, +8.7 and +8.8 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,515.4, 8,418.4 and 8,880.1 (final)
   * - `Area recovery <area_recovery.rst>`_, trials on release 1.0 (chain
       order, hold margin, skew target, hold repair stage, SRAM gate level,
       result and data gates)
     - Post-route ECO
     - +14.2 to +32.2 (ECO stage)
     - 0
     - -2.9 to +9.1 (FF, ECO stage)
     - 0 (adjustment 0)
     - not judged
     - 8,192.7 to 8,512.7 (eco)
   * - `Area recovery <area_recovery.rst>`_, kept flow (commit 0a8224a),
       whole sign-off with ``--record``, all three configurations
     - GDS, SIGNOFF PASS for all three
     - +34.1, +38.9 and +17.4 (extracted)
     - 0
     - +8.4, +9.3 and +7.9 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,192.7, 8,175.5 and 8,541.4 (final)
   * - `Routing margin <routing_margin.rst>`_, derates 0.05 to 0.25 on
       release 1.5's layout of release 1.0
     - Global route
     - +9.3 to +19.8 (global route)
     - 0
     - +9.0 to +9.7 (global route)
     - 0 up to 0.10, 4 to 23 from 0.15
     - not run
     - not judged
   * - `Release 1.5 <release_1_5.rst>`_, clean checkout, release bars, all
       three configurations
     - GDS, SIGNOFF PASS (commit c67863c, release 1.5)
     - +34.1, +38.9 and +17.4 (extracted)
     - 0
     - +8.4, +9.3 and +7.9 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,192.7, 8,175.5 and 8,541.4 (final)
   * - `ECO 1 <eco1.rst>`_, overflow interrupt on release 1.5's layouts, all
       three configurations
     - GDS, SIGNOFF PASS of each ECO configuration
     - +34.1, +38.9 and +17.4 (extracted)
     - 0
     - +8.9, +9.3 and +8.5 (FF, extracted)
     - none reported (incremental route)
     - 0 router, 0 deck
     - 8,201.5, 8,183.6 and 8,549.7 (final)
   * - `Release 1.6 <release_1_6.rst>`_, clean checkout, release bars,
       all three configurations, base and ECO 1
     - GDS, SIGNOFF PASS of six configurations (commit aec6823)
     - +34.1, +38.9 and +17.4 (extracted, both base and ECO)
     - 0
     - +8.4, +9.3 and +7.9 base, +8.9, +9.3 and +8.5 ECO (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,192.7, 8,175.5 and 8,541.4 base, 8,201.5, 8,183.6 and 8,549.7 ECO
       (final)
   * - `ECO 1 <eco1.rst>`_, whole sign-off again on the bench with the stop
       and cut cases, all three ECO configurations
     - SIGNOFF PASS of each ECO configuration (commit 2724427), recorded
       figures unchanged
     - +34.1, +38.9 and +17.4 (extracted)
     - 0
     - +8.9, +9.3 and +8.5 (FF, extracted)
     - none reported (incremental route)
     - 0 router, 0 deck
     - 8,201.5, 8,183.6 and 8,549.7 (final)
   * - `Spare cells <spare_cells.rst>`_, release 1.7 working build with
       ECO 1 in the RTL, all three configurations
     - GDS; SIGNOFF PASS of release 1.0's outline and the compact outline,
       FAIL of the speed grade on hold at FF (files of commit a61b615)
     - +33.8, +29.1 and +21.2 (extracted)
     - 0
     - +8.7, +8.4 and -1.4 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,446.4, 8,404.0 and 8,840.3 (final)
   * - `Stop before a swap <stop_before_swap.rst>`_, all three
       configurations laid out again from the bank writer's mend, with the
       port budgets' reference chosen on each stage's own wires
     - GDS; SIGNOFF PASS of all three configurations (files of commit
       75aeae6)
     - +37.0, +35.3 and +18.4 (extracted)
     - 0
     - +3.0, +6.8 and +8.6 (FF, extracted)
     - 0 (adjustment 0)
     - 0 router, 0 deck
     - 8,469.8, 8,432.1 and 8,673.9 (final)
