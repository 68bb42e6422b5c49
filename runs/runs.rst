====
Runs
====

Each run that decided something, in order. Slack is setup slack at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 35 ps of uncertainty and ideal clocks,
unless the row says otherwise. Runs before routing have no DRC count and no
overflow figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - lane pre
     - ``dve_lane``
     - lane RTL before commit 38509dc, with a stand-in filter
     - detailed placement
     - -330.8
     - -294,369
     - not judged
     - not run
     - not run
     - 19,928 um2, 55%
     - `lane_pre.rst <lane_pre.rst>`_
   * - top pre
     - ``dve``
     - top RTL before commit 4ded2c2, lanes from ``lane pre``
     - detailed placement
     - -1,183.9
     - not recorded
     - not judged
     - not run
     - not run
     - 240,313 um2, 91%
     - `top_pre.rst <top_pre.rst>`_
   * - lane base
     - ``dve_lane``
     - lane RTL of commit 1a4ba5b
     - detailed placement
     - +24.5 (worst slack)
     - 0
     - not judged
     - not run
     - not run
     - 19,115 um2, 53%
     - `lane_base.rst <lane_base.rst>`_
   * - lane_s2
     - ``dve_lane``
     - lane RTL of commit b42fafa, flow of 95e22ca
     - detailed placement
     - +35.1
     - 0
     - not judged
     - not run
     - not run
     - 18,048 um2, 53%
     - `lane_s2.rst <lane_s2.rst>`_
   * - lane_s2, clock tree
     - ``dve_lane``
     - lane RTL of commit b42fafa, flow of 95e22ca
     - clock tree and repair
     - +1.8
     - 0
     - -36.3 ps after 9,196 hold buffers (TNS -6,582 ps)
     - not run
     - not run
     - not recorded
     - `lane_s2_cts.rst <lane_s2_cts.rst>`_
   * - cts_a
     - ``dve_lane``
     - lane RTL of commit 5250223 (placement of an earlier flow run)
     - clock tree and repair
     - +0.4
     - not recorded
     - +3.1 ps after 8,269 hold buffers
     - not run
     - not run
     - not recorded
     - `lane_cts_a.rst <lane_cts_a.rst>`_
   * - cts_b
     - ``dve_lane``
     - lane RTL of commit 5250223, placement density 0.50
     - clock tree and repair
     - +0.1
     - not recorded
     - +9.5 ps after 7,909 hold buffers
     - not run
     - not run
     - not recorded
     - `lane_cts_b.rst <lane_cts_b.rst>`_
   * - top_new
     - ``dve``
     - top RTL of commit c0819ff, lanes from the views of an earlier lane run
     - detailed placement
     - -519.6
     - -152,431
     - not judged
     - not run
     - not run
     - 238,089 um2, 91% (lanes included)
     - `top_new.rst <top_new.rst>`_
   * - top_s2b
     - ``dve``
     - top RTL of commit 91ee8d6, lanes from ``lane_s2``
     - detailed placement
     - -441.9
     - -38,119
     - not judged
     - not run
     - not run
     - 224,247 um2, 90% (lanes included)
     - `top_s2b.rst <top_s2b.rst>`_
   * - top_s2c
     - ``dve``
     - top RTL of commit 91ee8d6, lanes from ``lane_s2``, ``DVE_ASPECT`` 2.7
     - detailed placement
     - -86.4 (-36.4 with the scan budgets of the next commit)
     - -86.4
     - not judged
     - not run
     - not run
     - 223,657 um2, 82% (lanes included)
     - `top_s2c.rst <top_s2c.rst>`_
   * - top_s2d
     - ``dve``
     - top RTL of commit 91ee8d6, flow of 5bd5b30 (as ``top_s2c`` with the new scan budgets)
     - detailed placement
     - -1,127.0
     - -61,266
     - not judged
     - not run
     - not run
     - 224,253 um2, 82% (lanes included)
     - `top_s2d.rst <top_s2d.rst>`_
   * - top_s3
     - ``dve``
     - top RTL of commit 917c7cf, span pair fences
     - detailed placement
     - -74.8
     - -79.6
     - not judged
     - not run
     - not run
     - 223,850 um2, 82% (lanes included)
     - `top_s3.rst <top_s3.rst>`_
   * - top_s3b
     - ``dve``
     - top RTL of commit 917c7cf, own chain pins on the west
     - detailed placement
     - -28.1
     - -51.7
     - not judged
     - not run
     - not run
     - 223,835 um2, 82% (lanes included)
     - `top_s3b.rst <top_s3b.rst>`_
   * - h1_a to h1_c
     - ``dve_lane``
     - placement of ``lane_s2``, clock tree trials
     - clock tree and repair
     - +1.1 (``h1_c``)
     - 0
     - -12.5 ps fast, 8,063 hold buffers (``h1_c``)
     - not run
     - not run
     - 
     - `lane_cts_split.rst <lane_cts_split.rst>`_
   * - lane_s3
     - ``dve_lane``
     - lane RTL of commit b42fafa, macro row on the north edge
     - global placement, stopped
     - 
     - 
     - not judged
     - 85,376 (no iterations)
     - not run
     - 
     - `lane_s3.rst <lane_s3.rst>`_
   * - lane_s4
     - ``dve_lane``
     - lane RTL of commit b42fafa, empty 8.1 um channels
     - detailed placement, global route of the placement
     - +58.1
     - 0
     - not judged
     - 892 (50 iterations)
     - not run
     - 17,955 um2, 53%
     - `lane_s4.rst <lane_s4.rst>`_
   * - lane_s5
     - ``dve_lane``
     - lane RTL of commit b42fafa, flow of 66036a4
     - clock tree and repair
     - +15.7
     - 0
     - +10.0 ps (10 ps margin), 5,327 hold buffers
     - 0 before the tree (13 iterations), 9,882 after it (stopped at iteration 21)
     - not run
     - 18,413 um2, 54%
     - `lane_s5.rst <lane_s5.rst>`_
   * - lane_s6
     - ``dve_lane``
     - lane RTL of commit 917c7cf (unchanged since b42fafa), flow of 754a29d
     - clock tree and repair; global route (first pass, bounded)
     - +15.7 after the tree, -595.7 at global route (no repair there)
     - 0 after the tree, -394,058 at global route
     - +10.0 ps (10 ps margin) after 11,623 hold buffers; 3,716 endpoints at global route
     - 558 (10 iterations, after over 10,000 with the tree's root rules kept)
     - see the record
     - 18,413 um2 before hold repair, +4.6% after
     - `lane_s6.rst <lane_s6.rst>`_
   * - top_s5
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s6``
     - clock tree and repair
     - -146.9 at placement, -181.4 after the tree
     - -10,802 at placement, -2,763 after the tree
     - +10.0 ps after 17,579 hold buffers
     - see the record
     - see the record
     - 223,897 um2 with the lanes, 82%
     - `top_s5.rst <top_s5.rst>`_
   * - lane_s7
     - ``dve_lane``
     - lane RTL of commit 917c7cf
     - detailed placement, window fence made after global placement
     - -109.3
     - -1,692
     - not judged
     - not run
     - not run
     - 18,074 um2, 53%
     - `lane_s7.rst <lane_s7.rst>`_
   * - lane_s7b
     - ``dve_lane``
     - lane RTL of commit 917c7cf
     - global route (first pass), window held in its fence
     - -80.6 at placement, +0.3 after the tree, -1,067.6 at global route
     - -1,333 at placement, -434,523 at global route
     - -12.9 ps after the tree (hold repair stopped, RSZ-0064), +1.6% area
     - 61,704
     - not run
     - see the record
     - `lane_s7.rst <lane_s7.rst>`_
   * - lane_s8
     - ``dve_lane``
     - lane RTL of commit 917c7cf
     - routed, GDS, views, sign-off (first pass)
     - +72.3 at placement, +0.4 after the tree, -610.5 at global route, -621.2 at sign-off (SS)
     - -440,820 at global route; 2,403 endpoints miss at sign-off (SS)
     - -35.8 ps after the tree (4,581 delay cells, +2.6% area); -251.4 ps at sign-off (FF)
     - 84
     - 92 after the detailed router; 24 shorts at sign-off
     - 17,979 um2 placed, 53%
     - `lane_s8.rst <lane_s8.rst>`_
   * - lane_s9
     - ``dve_lane``
     - lane RTL of commit 917c7cf
     - global route (from ``lane_s8``'s tree), clock nets on M4 and M5
     - -590.4 at global route
     - -420,462 at global route
     - not judged
     - 49
     - 
     - as ``lane_s8``
     - `lane_s10.rst <lane_s10.rst>`_
   * - lane_s10
     - ``dve_lane``
     - lane RTL of commit 917c7cf
     - global route, placed again at a density of 0.47
     - +50.4 at placement, +0.1 after the tree, -362.8 at global route
     - -140,444 at global route
     - -37.2 ps after the tree
     - 23
     - 
     - 18,899 um2 at global route, 55%
     - `lane_s10.rst <lane_s10.rst>`_
   * - lane_s11
     - ``dve_lane``
     - lane RTL of commit 917c7cf
     - routed and final report (from ``lane_s10``'s tree), setup repair at global route
     - -68.8 at global route, -100.9 at the final report
     - -1,941 at global route, -15,342 at the final report
     - -173.4 ps at the final report (1,965 endpoints)
     - 23
     - 6 after the detailed router
     - 19,024 um2, 56%
     - `lane_s11.rst <lane_s11.rst>`_
   * - lane_s11e
     - ``dve_lane``
     - lane RTL of commit 917c7cf
     - hold ECO on ``lane_s11``, GDS, views, sign-off
     - -98.9 at the final report, -92.9 at sign-off (SS)
     - -14,651 at the final report; 578 endpoints miss at sign-off (SS)
     - -14.7 ps at the final report; -11.5 ps at sign-off (FF, 10 endpoints)
     - 
     - 43 after the ECO's detailed route; 20 shorts at sign-off
     - 19,195 um2, 56%
     - `lane_s11.rst <lane_s11.rst>`_
   * - top_s6
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s7``, ``lane_s7b`` and ``lane_s8``
     - routed, GDS, sign-off (first pass)
     - -368.1 at placement, -225.6 after the tree, -236.5 at global route, -446.3 in the flow's final report
     - -22,516 at placement, -141,405 in the final report
     - +10.0 ps after the tree (1,038 hold cells)
     - 15,983
     - 521 after the detailed router
     - 223,909 um2 with the lanes, 82%
     - `top_s6.rst <top_s6.rst>`_
   * - bench
     - ``dve``
     - commits a6110fa to 1a4ba5b, and the cases of e27d723 for lane mutants 104 and 106
     - RTL simulation, twelve runs
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench.rst <bench.rst>`_
   * - top_s7
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s8``
     - tree (stopped in its repair), new grid, density 0.40
     - -515.6 at placement
     - -1,865 at placement
     - not judged
     - 
     - 
     - 
     - `top_s7.rst <top_s7.rst>`_
   * - top_s8
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s11e``
     - tree (stopped, DPL-0036), west spine in regions held through detailed placement
     - -122.9 at placement
     - -992 at placement
     - not judged
     - 
     - 
     - 223,720 um2 with the lanes, 82%
     - `top_s8.rst <top_s8.rst>`_
   * - top_s8b
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s11e``
     - global route, regions released after global placement, hold repair skipped
     - -67.5 at placement, -281.6 after the tree (scan lockup latches; -195.0 on functional paths), -329.9 at global route
     - -1,417 at placement, -11,976 after the tree, -104,348 at global route
     - not judged
     - 178
     - 
     - 223,762 um2 with the lanes, 82%
     - `top_s8.rst <top_s8.rst>`_
   * - top_s8c
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s11e``
     - detailed placement, timing-driven global placement, floorplan of ``top_s8b``
     - -66.1 at placement (scan ports; functional paths met)
     - -120 at placement
     - not judged
     - 
     - 
     - 223,840 um2 with the lanes, 82%
     - `top_s8c.rst <top_s8c.rst>`_
   * - top_s8d
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s11``
     - as ``top_s8c`` with the other lane views
     - -313.3 at placement
     - -28,137 at placement
     - not judged
     - 
     - 
     - 223,907 um2 with the lanes, 82%
     - `top_s8c.rst <top_s8c.rst>`_
   * - top_s8e
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s11e``
     - detailed placement, global placement not timing-driven (committed flow)
     - -178.3 at placement
     - -18,699 at placement
     - not judged
     - 
     - 
     - 224,532 um2 with the lanes, 82%
     - `top_s8c.rst <top_s8c.rst>`_
   * - top_s8f
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s11``
     - as ``top_s8e`` with the other lane views
     - -180.0 at placement
     - -19,033 at placement
     - not judged
     - 
     - 
     - 224,532 um2 with the lanes, 82%
     - `top_s8c.rst <top_s8c.rst>`_
   * - top_s8g
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s11e``
     - detailed placement, committed flow with the main reset synchronizer in the crossing's region
     - -7.1 at placement (fill bus register into lane 5)
     - -7 at placement
     - not judged
     - 
     - 
     - 224,538 um2 with the lanes, 82%
     - `top_s8c.rst <top_s8c.rst>`_
   * - lane_s12
     - ``dve_lane``
     - lane RTL of commit 917c7cf (memories inferred)
     - global route; port cells held beside their pins
     - +55.6 at placement, +0.1 after the tree
     - not recorded
     - -11.1 ps after the tree
     - 509
     - 
     - not recorded
     - `lane_s12.rst <lane_s12.rst>`_
   * - lane_s13
     - ``dve_lane``
     - lane RTL of commit 917c7cf, synthesized with ``--no-implicit-memories``
     - routed (20 iterations), final report; ECO setup and hold (``lane_s13_eco``) not finished
     - +53.0 at placement, +0.8 after the tree, -90.4 at global route, -111.2 at the final report, -64.5 after the ECO's sizing
     - -12,400 at global route, -21,200 at the final report
     - -29.0 ps after the tree; -10.2 ps after the ECO's hold repair (4,323 endpoints)
     - 55
     - 1 after the detailed router; the ECO's reroute of 11,725 nets did not finish
     - not recorded
     - `lane_s13.rst <lane_s13.rst>`_
   * - lane_s14
     - ``dve_lane``
     - as ``lane_s13``
     - global route; channel mouths kept clear, buffer at the clock pin
     - +68.7 at placement, +0.3 after the tree, -156.3 at global route
     - -1,800 at global route
     - -22.5 ps after the tree
     - 17
     - 
     - as ``lane_s13``
     - `lane_s14.rst <lane_s14.rst>`_
   * - lane_s15
     - ``dve_lane``
     - as ``lane_s13``
     - global route repair (not finished); fill port cells set down after global placement
     - +47.1 at placement, +0.5 after the tree, -254.7 at global route before repair, -102 during it
     - not recorded
     - -46.9 ps after the tree
     - 102
     - 
     - as ``lane_s13``
     - `lane_s15.rst <lane_s15.rst>`_
   * - lane_s16
     - ``dve_lane``
     - as ``lane_s13``
     - repeat of ``lane_s15`` from an empty build on a new machine, 8 threads; global route repair (not finished)
     - +47.14 at placement, +0.5 after the tree, -102.2 during repair at global route
     - -70,077 during repair
     - -46.9 ps after the tree
     - 102
     - 
     - as ``lane_s13``
     - `lane_s15.rst <lane_s15.rst>`_
   * - top_s9
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s11e``
     - global route repair (not finished); spine regions, balanced chains with lock-up latches, gate clones
     - -2.84 at placement, -493.8 after the tree (lock-up latch into a lane's ``scan_in``, functional mode)
     - not recorded
     - not judged
     - 30 (27 on M6)
     - 
     - as ``top_s8g``
     - `top_s9.rst <top_s9.rst>`_
   * - lane_s17
     - ``dve_lane``
     - as ``lane_s13``
     - committed flow from an empty build (ea92bff; route and ECO f1e0bea), 8 threads; detailed route, final report, sign-off before the ECO (partial); the ECO stopped in legalization (DPL-0033)
     - +47.14 at placement, +0.5 after the tree, -44.8 at global route after repair, -78.6 at the final report
     - -2,046 at global route, -7,510 at the final report
     - -46.9 ps after the tree, -99.5 ps at the final report
     - 102
     - 63 after the router
     - as ``lane_s13``
     - `lane_s17.rst <lane_s17.rst>`_
   * - top_s10
     - ``dve``
     - top RTL of commit 917c7cf, lanes from ``lane_s17`` (placed views for placement, tree views after)
     - global route after repair; scan lock-up latch exceptions, fences on sites
     - +6.97 at placement (placed views), -6.1 after the tree, -63.2 at global route
     - -231.7 at global route
     - -217.1 ps at global route, left to the ECO
     - 773 (345 on M3, 226 on M5)
     - 
     - not recorded
     - `top_s10.rst <top_s10.rst>`_
   * - lane_s17_eco
     - ``dve_lane``
     - as ``lane_s13``
     - ECO on ``lane_s17``'s routed layout (flow of ee69f61): setup sizing, hold, legalization with the resized cells' neighbours free, 7,680 nets routed again (one restart after DRT-1231), final report and GDS
     - -14.8 after sizing, -26.0 at the final report
     - -844 at the final report
     - -22.3 ps after 831 delay cells (3,213 endpoints), -25.3 ps at the final report (fill-data input)
     - 
     - 53 after the router (63 before the ECO)
     - as ``lane_s13``
     - `lane_s17.rst <lane_s17.rst>`_
   * - lane_s18
     - ``dve_lane``
     - as ``lane_s13``
     - ``lane_s17``'s placement; tree with the gates split by spread (commit 00fc67d), global route with the branch balance off; setup repair at global route stopped at -74.4 ps when its session ended
     - +0.8 after the tree, -241.2 at global route before repair
     - 
     - -40.1 ps after the tree
     - 74
     - 
     - as ``lane_s13``
     - `lane_s18.rst <lane_s18.rst>`_
   * - top_s11
     - ``dve``
     - as ``top_s10`` (its synthesis), lanes from ``lane_s17`` (tree views)
     - global route after repair; outstanding table in bands by lane, gate clones by spread, placement without the routability loop
     - -51.2 at placement (lock-up latch, false in function), -64.9 after the tree, +0.26 at global route
     - -71.7 after the tree, 0 at global route
     - -149.3 ps at global route, left to the ECO
     - 33 at the first route (27 on M6), none in the west spine's band
     - 
     - 228,252 um2 of cells, 83%
     - `top_s11.rst <top_s11.rst>`_
   * - lane_s19
     - ``dve_lane``
     - as ``lane_s13``
     - ``lane_s17``'s placement; three trial trees (clusters of 20 or 30 um, no split, SRAM clock buffers in ``lane_s19c``); ``lane_s19c``'s global route stopped with EST-0104 at the start of setup repair
     - 0.0 after the tree (``lane_s19c``)
     - 
     - -29.3 ps after the tree (``lane_s19c``), -72.6 and -79.1 ps without the SRAM buffers
     - 137 (``lane_s19c``, first route)
     - 
     - as ``lane_s13``
     - `lane_s19.rst <lane_s19.rst>`_
   * - lane_s20
     - ``dve_lane``
     - as ``lane_s13``
     - macro row 5.4 um east, tree as ``lane_s19c``; first global route stage stopped with EST-0104, the second ran through; detailed route and finish in a later session, whose databases were lost with its machine
     - +45.11 at placement, +1.1 after the tree, -210.3 at global route before repair, -22.6 at its report after repair, -72.70 at the final report
     - -12,193.6 at the final report
     - +5.9 ps after the tree, -49.75 ps at FF at the final report (1,203 endpoints)
     - 26
     - 1 router violation after 20 iterations
     - as ``lane_s13``
     - `lane_s20.rst <lane_s20.rst>`_
   * - lane_s21
     - ``dve_lane``
     - as ``lane_s13``
     - as ``lane_s20`` with the tie cells set beside their macro pins (flow of dff3c07); global route after repair
     - 0.0 after the tree, -271.5 at global route before repair, -41.8 at its report after repair
     - 
     - -0.3 ps after the tree
     - 42
     - 
     - as ``lane_s13``
     - `lane_s21.rst <lane_s21.rst>`_
   * - lane_s22
     - ``dve_lane``
     - current lane RTL, synthesized afresh
     - the committed flow from an empty build with clock trunk repeaters; global route twice (without and with the hold trim), setup repair stalled both times and was stopped
     - +44.42 at placement, 0.0 after the tree, -283.4 at global route before repair, stalled at -74.6 (first stage) and -106.4 (second)
     - -36.4 ns and -42.2 ns when stopped
     - -1.2 ps after the tree; 3,631 delay cells from the tree step
     - 34
     - 
     - 34,955.8 um2 die, 53.0%
     - `lane_s22.rst <lane_s22.rst>`_
   * - top_s13
     - ``dve``
     - current top RTL, synthesized afresh; lanes from ``lane_s22`` (placed views for placement, tree views after)
     - global route after repair; the first tree, against placed views, stopped
     - +30.53 at placement, +0.1 after the tree, -17.6 at the end of repair, -129.0 at the stage's report (fill data into lane 5)
     - -329.7 at global route
     - -138.8 ps after the tree, -137.2 ps at global route (scan lock-up latch), left to the ECO
     - 34 at the first route (27 on M6)
     - 
     - 276,436.8 um2 die
     - `top_s13.rst <top_s13.rst>`_
   * - lane_s23
     - ``dve_lane``
     - as ``lane_s22``
     - trial from ``lane_s22``'s placement: banks' SRAM clocks hung two tree levels higher; tree and global route, stopped in setup repair
     - 0.0 after the tree, -270.9 at global route before repair, -162.3 after 180 passes
     - -67.2 ns before repair (1,431 endpoints)
     - -6.6 ps after the tree; 2,881 delay cells
     - 43
     - 
     - as ``lane_s22``
     - `lane_s22.rst <lane_s22.rst>`_
   * - lane_s24
     - ``dve_lane``
     - as ``lane_s22``
     - the committed flow from an empty build to placement, then a tree with the window's entry clock gates clocked later (six buffer stages) and global route
     - +44.42 at placement, -253.9 at global route before repair, -81.3 after it, -75.28 in the stage's report
     - -1.75 ns in the stage's report
     - 3,331 delay cells from the tree step (none on the banks' write data); -77.3 ps at global route
     - 37
     - 
     - as ``lane_s22``
     - `lane_s24.rst <lane_s24.rst>`_
   * - lane_s25
     - ``dve_lane``
     - as ``lane_s22``
     - ``lane_s24``'s placement; the banks' write pins left out of the tree step's hold repair; global route, detailed route, final report
     - -186.9 at global route before repair, -20.2 after it, -31.9 in the stage's report; -103.0 in the final report
     - -3.90 ns at global route; -16.75 ns in the final report
     - 2,818 delay cells from the tree step; -45.0 ps at global route; -47.5 ps in the final report (806 endpoints under 6 ps, about 450 of them input registers)
     - 25
     - 6 after 20 iterations
     - as ``lane_s22``
     - `lane_s24.rst <lane_s24.rst>`_
   * - lane_s26
     - ``dve_lane``
     - as ``lane_s22``
     - trial from ``lane_s24``'s placement: the input registers' leaves hung one tree level higher; tree, stopped in global route
     - 0.0 after the tree
     - 
     - -136.8 ps after the tree's repair at placement (2,835 endpoints), against -89.2 ps in ``lane_s25``
     - 
     - 
     - as ``lane_s22``
     - `lane_s24.rst <lane_s24.rst>`_
   * - lane_s25_eco
     - ``dve_lane``
     - as ``lane_s22``
     - ECO on ``lane_s25`` (slew repair, setup sizing, hold) and sign-off: 23 checks pass, LVS clean, DRC, IR and clock slew pass
     - -565.4 at sign-off (the ECO's slew buffer on the window's select)
     - -59.65 ns at sign-off
     - -35.6 ps at FF (467 endpoints, span and fill inputs)
     - 
     - 1 routing marker at sign-off
     - 12,801 um2 of cells, 70.6 mW
     - `lane_s24.rst <lane_s24.rst>`_
   * - lane_s25_eco2
     - ``dve_lane``
     - as ``lane_s22``
     - ECO on ``lane_s25`` without slew repair (setup sizing, hold) and sign-off with ``--record``: 24 checks pass, LVS clean
     - -93.2 at sign-off (span_tiles_h input)
     - -2.36 ns at sign-off
     - -42.8 ps at FF (484 endpoints, span and fill inputs)
     - 
     - 1 routing marker at sign-off
     - 12,795 um2 of cells, 70.6 mW
     - `lane_s24.rst <lane_s24.rst>`_
   * - lane_s27
     - ``dve_lane``
     - as ``lane_s22``
     - trial from ``lane_s25``'s placement: the input registers' leaves on a branch of stacked buffers from the trunk (``flow/port_tree.tcl``); tree, global route stopped in setup repair
     - -181.9 in setup repair at global route (span inputs, 1,657 endpoints)
     - 
     - 2,349 delay cells from the tree step; the inputs' registers 134.5 ps ahead of the mean at SS and 30.6 ps at FF with global-route parasitics
     - 45
     - 
     - as ``lane_s22``
     - `lane_s27.rst <lane_s27.rst>`_
   * - top_s14
     - ``dve``
     - as ``top_s13``
     - global route, against ``lane_s25_eco2``'s routed views
     - -31.1 in the stage's report (TNS -33.8); -91.9 after the tree
     - -0.03 ns at global route
     - -20.9 ps at global route (``aclk`` input into the return FIFO); -248.2 ps after the tree
     - 32 (M6 26)
     - 
     - 
     - `top_s14.rst <top_s14.rst>`_
   * - lane_s28
     - ``dve_lane``
     - as ``lane_s22``
     - from ``lane_s25``'s placement: the nets over the input registers' leaves split under copies of their buffers (``flow/port_clone.tcl``); tree, global route, detailed route
     - -36.4 in the global route stage's report; -128.1 in the final report (``u_tags``, launched under the west half's slow root net)
     - -1.24 ns at global route; -19.06 ns in the final report
     - 2,805 delay cells from the tree step; -79.7 ps in the final report
     - 34
     - 1 after 20 iterations
     - as ``lane_s22``
     - `lane_s27.rst <lane_s27.rst>`_
   * - lane_s28_eco
     - ``dve_lane``
     - as ``lane_s22``
     - ECO on ``lane_s28`` with delay cells at the pins that hold repair leaves, routing only its own cells' nets again
     - -80.6 in the final report and at sign-off (``u_output`` into a pixel output register); port skew 63.7 ps at SS with 2 of 873 registers over (``lane_s25_eco2``: 132)
     - -13.12 ns in the final report
     - -2.0 ps in the final report (+3.0 ps in the ECO's estimate); -33.7 ps at FF at sign-off (585 endpoints, inputs)
     - 
     - 2,453 after the ECO's route (895 shorts); sign-off: 1 spacing marker, 4 shorts, LVS 2 shorts to the supplies: not usable
     - 
     - `lane_s27.rst <lane_s27.rst>`_
   * - lane_s29
     - ``dve_lane``
     - e02436b (request queue of eight lookups)
     - synthesis through detailed route and sign-off with ``--record``; the placer's buffers passed over when the edge registers are set down
     - -121.4 at global route; -137.9 in the final report and at sign-off (``u_tags``, launched under the register tree's slow west root net)
     - -4.69 ns at global route; -21.99 ns in the final report
     - -77.3 ps at FF at sign-off (1,171 endpoints); the tree step inserted 1 delay cell
     - 52 (M2 32, M4 19)
     - 0 after 13 iterations; sign-off DRC and LVS clean
     - 34,898.4 um2, 82,054 cells
     - `lane_s29.rst <lane_s29.rst>`_
   * - lane_s29_eco
     - ``dve_lane``
     - as ``lane_s29``
     - ECO on ``lane_s29``, stopped in its detailed route
     - -37.9 in the ECO's estimate
     - 
     - -48.7 ps in the ECO's estimate (765 endpoints under the margin, 173 pin delay cells)
     - 
     - 3,295 after four iterations, stopped
     - 
     - `lane_s29.rst <lane_s29.rst>`_
   * - top_s15
     - ``dve``
     - 06921d6 (every mend of this pass)
     - global route, against ``lane_s29``'s tree views
     - -99.8 in the stage's report (``m_axi_rvalid`` into the return FIFO's entry gates)
     - -0.17 ns at global route
     - left to the ECO (6,776 endpoints)
     - 70 (M6 33)
     - 
     - 
     - `top_s15.rst <top_s15.rst>`_
   * - lane_s30
     - ``dve_lane``
     - as ``lane_s29``
     - ``lane_s29``'s tree, global route at a 15% layer derate; detailed route stopped
     - +0.1 at global route
     - 0 at global route
     - 240 endpoints at global route, left to the ECO
     - 0
     - 411 after ten iterations, stopped
     - 
     - `lane_s30.rst <lane_s30.rst>`_
   * - top_s16
     - ``dve``
     - 06921d6
     - ``top_s15``'s tree, global route at a 15% layer derate
     - +0.5 in the stage's report
     - 0 at global route
     - left to the ECO (6,913 endpoints)
     - 10 (M6 5)
     - 
     - 
     - `top_s16.rst <top_s16.rst>`_
   * - lane_s30h
     - ``dve_lane``
     - as ``lane_s29``
     - ``lane_s29``'s tree, global route at a 15% derate with hold repair, detailed route, sign-off (not recorded)
     - -16.0 at global route; -89.4 in the final report and at sign-off
     - -0.12 ns at global route; -15.29 ns in the final report
     - 86 endpoints at global route; -14.3 ps at FF at sign-off (115 endpoints)
     - 0
     - 34 after 21 iterations; sign-off: 34 markers, 4 shorts
     - 34,898.4 um2, 81,910 cells
     - `lane_s30.rst <lane_s30.rst>`_
   * - lane_s30h_eco
     - ``dve_lane``
     - as ``lane_s29``
     - ECO on ``lane_s30h``, killed for lack of memory in its detailed route; started again at the end of the pass, and ended with the session before its route
     - -1.2 in the ECO's estimate
     - 
     - -13.5 ps in the ECO's estimate (84 pin delay cells, 25 endpoints left)
     - 
     - 
     - 
     - `lane_s30.rst <lane_s30.rst>`_
   * - lane_s31
     - ``dve_lane``
     - as ``lane_s29``
     - ``lane_s29``'s tree, global route with a derate of its own in the south-west corner (35%, 25% and 12% on top of 15%), stopped after the first global route of each
     - 
     - 
     - 
     - 1,921, 967 and 409, all in the corner
     - 
     - 
     - `lane_s31.rst <lane_s31.rst>`_
   * - lane_s30h_eco2
     - ``dve_lane``
     - as ``lane_s29``
     - ECO on ``lane_s30h`` (slew by sizing, setup by sizing, hold delay up the path), new global route with the corner derated 12%, detailed route, final report
     - +5.0 in the ECO's estimate; -310.8 in the final report (1,623 endpoints)
     - -87.82 ns in the final report
     - +5.8 ps in the ECO's estimate; -64.2 ps in the final report (1,634 endpoints)
     - 441, all in the corner
     - 0 after 17 iterations
     - 
     - `lane_s31.rst <lane_s31.rst>`_
   * - lane_s30h_eco3
     - ``dve_lane``
     - as ``lane_s29``
     - ECO on ``lane_s30h`` as ``lane_s30h_eco2``, new global route at 15% without the corner derate, detailed route of 39 iterations, sign-off (recorded): setup -127.0 ps, hold -26.7 ps, LVS and DRC clean
     - +5.0 in the ECO's estimate; -127.0 in the final report (213 endpoints)
     - -2.98 ns in the final report
     - +5.8 ps in the ECO's estimate; -28.3 ps in the final report (36 endpoints)
     - 0
     - 3 after 39 iterations, at the lead FIFO's low macro
     - 
     - `lane_s31.rst <lane_s31.rst>`_
   * - lane_s30h_eco3_vt
     - ``dve_lane``
     - as ``lane_s29``
     - threshold swaps alone on ``lane_s30h_eco3`` (every wire kept), final report, sign-off (recorded)
     - -37.6 in the final report and at sign-off (13 endpoints)
     - -0.22 ns in the final report
     - -22.8 ps at FF at sign-off (28 endpoints)
     - 0
     - 3 at the lead FIFO's low macro; LVS and DRC clean
     - 34,898.4 um2
     - `lane_s31.rst <lane_s31.rst>`_
   * - lane_s30h_eco4
     - ``dve_lane``
     - as ``lane_s29``
     - ECO on ``lane_s30h_eco3_vt`` as ``lane_s30h_eco3``, every wire removed and each net's guide kept (1,688 nets with new guides), detailed route of 39 iterations, final report
     - +5.1 in the ECO's estimate; -77.2 in the final report (``span_valid`` into a delay cell in the south-west corner)
     - -0.47 ns in the final report
     - -14.7 ps in the ECO's estimate; -17.9 ps in the final report
     - 
     - 2 after 39 iterations, at the lead FIFO's low macro
     - 
     - `lane_s32.rst <lane_s32.rst>`_
   * - lane_s30h_eco4_vt
     - ``dve_lane``
     - as ``lane_s29``
     - threshold swaps on ``lane_s30h_eco4`` (slew drivers first, every wire kept), final report, sign-off (recorded)
     - -43.3 in the final report; -41.9 at sign-off (18 endpoints)
     - -0.18 ns in the final report
     - -17.9 ps at FF at sign-off (1 endpoint)
     - 
     - 2 at the lead FIFO's low macro; LVS and DRC clean
     - 34,898.4 um2
     - `lane_s32.rst <lane_s32.rst>`_
   * - top_s17
     - ``dve``
     - aa0246f (reset bridge mended)
     - synthesis to global route against ``lane_s30h_eco3_vt``'s routed views
     - +1.06 in the stage's report
     - 0 at global route
     - -181.8 ps at FF on the global route (7,429 endpoints), not repaired
     - 0
     - 
     - 228,188 um2 of cells, 83%
     - `top_s17.rst <top_s17.rst>`_
   * - top_s17h
     - ``dve``
     - aa0246f (reset bridge mended)
     - ``top_s17``'s global route with hold repaired there (8,653 delay cells), detailed route of 20 iterations, final report and GDS against ``lane_s30h_eco4_vt``'s views, sign-off's layout checks (not recorded)
     - -18.8 after the hold repair; -363.0 in the final report and at sign-off (442 endpoints)
     - -19.1 ns
     - -121.9 ps after the hold repair; -76.1 ps at FF at sign-off (591 endpoints)
     - 0
     - 37 after 20 iterations, beside the lanes' west edges; 3 shorts at sign-off
     - 
     - `top_s17.rst <top_s17.rst>`_
   * - top_s18
     - ``dve``
     - 5d79c71 (home lane of line setup)
     - synthesis to global route against ``lane_s30h_eco4_vt``'s routed views
     - +0.61 in the stage's report
     - 0 at global route
     - not repaired
     - 0
     - 
     - 228,277 um2 of cells, 83%
     - `top_s18.rst <top_s18.rst>`_
   * - top_s18m
     - ``dve``
     - 5d79c71
     - ``top_s18``'s clock tree routed again with 20% slew and capacitance margins on the global route's repair
     - +0.48 in the stage's report
     - 0 at global route
     - not repaired
     - 0
     - 
     - 228,331 um2 of cells, 83%
     - `top_s18.rst <top_s18.rst>`_
   * - top_s18h
     - ``dve``
     - 5d79c71
     - ``top_s18``'s global route with hold repaired there; not routed in detail
     - -20.8 after the hold repair
     - -0.10 ns
     - -166.3 ps after the hold repair
     - 0
     - 
     - 
     - `top_s18.rst <top_s18.rst>`_
   * - top_s18mh
     - ``dve``
     - 5d79c71
     - ``top_s18m``'s global route with hold repaired there; detailed route killed for lack of memory once, then stopped after five iterations
     - -34.0 after the hold repair
     - -0.15 ns
     - -167.1 ps after the hold repair
     - 0
     - 45,693 after five iterations, most at the core's west edge among the context unit's cells
     - 
     - `top_s18.rst <top_s18.rst>`_
   * - top_s19e, top_s19i
     - ``dve``
     - 00f4420
     - clock tree of ``top_s19a``'s placement, against ``lane_s33``'s views after its tree, with the builder's trees under the gate clones (e) and without them (i); probes, not routed
     - -61.4 (e), -59.0 (i), placement-estimated wires
     - -3,370 (e), -4,160 (i)
     - -377.7 ps (e), -234.6 ps (i) at the tree's end
     - not run
     - not run
     - context corner 87% (e), 66% (i)
     - `top_s19.rst <top_s19.rst>`_
   * - top_s19
     - ``dve``
     - 00f4420, flow of 575ff00
     - global route, gates driving their registers without trees of their own
     - +7.17 in the stage's report
     - 0
     - not repaired
     - 3 (M6)
     - 
     - 225,701 um2, 82%
     - `top_s19.rst <top_s19.rst>`_
   * - top_s19h
     - ``dve``
     - 00f4420, flow of 575ff00
     - ``top_s19``'s global route with hold repaired there; not routed in detail
     - -2.9 after the hold repair
     - -2.9
     - -45.6 ps after the hold repair
     - 3 (M6)
     - 
     - context corner 73%
     - `top_s19.rst <top_s19.rst>`_
   * - lane_s33
     - ``dve_lane``
     - 00f4420
     - ``make lane-final`` from an empty build: routed, finished; its hold ECO route running at the stop
     - -89.6 at the finish report
     - -9,033
     - 140 endpoints at the finish report
     - 3 at global route
     - 8 router markers at two macro edges
     - 
     - `lane_s33.rst <lane_s33.rst>`_
