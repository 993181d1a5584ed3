Runs
====

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 01_first_synthesis
     - synthesis at 6, 7 and 8 banks
     - 
     - 
     - 
     - 
     - 
     - 6,677 at 6 banks
   * - 02_first_placement
     - detailed placement, 6 banks
     - 0.0
     - 0.0
     - -10.8 (ideal clock)
     - not run
     - not run
     - 8,283
   * - 03_first_clock_tree
     - clock tree; global route
     - -35.1 (tree), -69.9 (global route)
     - 
     - +6.9 (tree)
     - 0 after the tree
     - not run
     - 
   * - 04_first_full_pass
     - global route; detailed route stopped (DRT-0255), then 80% of its first iteration after the fix
     - -10.4 (tree), -19.5 (global route)
     - -29.8 (global route, 5 endpoints)
     - +5.0 (global route)
     - 0
     - not run
     - 8,626 (placement)
   * - 05_first_routed_pass
     - detailed route, ECO round, GDS, views and the sign-off run (SIGNOFF FAIL)
     - -76.9 (sign-off, SS)
     - -1,844 (44 endpoints)
     - +2.4 (sign-off, FF)
     - 0
     - 0 (router), drc and lvs pass
     - 9,660 (final)
   * - 06_clean_checkout_pass
     - detailed route from a clean checkout; the ECO round stopped at DRT-1231, so no sign-off run
     - -72.0 (global route), -105.2 (routed SPEF), -25.9 (ECO repair, not routed)
     - 
     - +6.1 (global route), -15.2 (routed SPEF)
     - 0
     - 0 (router), drc not run
     - 
   * - 07_eco_pass
     - GDS, views and the sign-off run from a clean checkout (SIGNOFF FAIL); 8 checks not judged for a naming fault
     - -109.9 (sign-off, SS)
     - -12,452 (210 endpoints)
     - -5.1 (sign-off, FF)
     - 0
     - 0 (router), drc and lvs pass
     - 9,900 (final)
   * - 08_eco_names
     - ECO round to the sign-off run again with distinct names (SIGNOFF FAIL, every check judged)
     - -109.9 (sign-off, SS)
     - -12,440 (210 endpoints)
     - -5.1 (sign-off, FF)
     - 0
     - 0 (router), drc and lvs pass
     - 9,900 (final)
   * - 09_release_pass
     - one uninterrupted make from a clean checkout to the sign-off run (SIGNOFF FAIL); its flavour round broke 353 nets
     - -95.7 (sign-off, SS)
     - -9,852 (198 endpoints)
     - -20.7 (sign-off, FF)
     - 0
     - 353 open nets (routing, lvs); drc passes
     - 9,916 (final)
   * - 10_without_flavour_round
     - final database from the ECO route (SIGNOFF FAIL, every check judged); a route of two nets alone stopped at DRT-1231
     - -97.0 (sign-off, SS)
     - -10,030 (209 endpoints)
     - -6.0 (sign-off, FF)
     - 0
     - 1 M4 corner spacing (routing); drc and lvs pass
     - 9,916 (final)
   * - 11_integration_gate
     - global route and the gate (closed), with the slot tag, fill head and prefetch registers; four clock tree trials
     - -18.0 (tree), -30.8 (global route)
     - 
     - +8.0 (tree), +5.9 (global route, FF)
     - 0
     - not run
     - 7,646 (floorplan)
   * - 12_release_1_0
     - release 1.0: clean checkout to the sign-off run (SIGNOFF FAIL, every check judged), routed past a closed gate
     - +0.6 (sign-off, SS)
     - 0
     - -12.5 (sign-off, FF, 52 endpoints), -2.8 (TT)
     - 0
     - 0 (router), drc, lvs and routing pass
     - 9,485 (final)
   * - 13_leaf_trials
     - clock tree trials on the runs/12 placement; clean checkout of c4373f2 to the ECO route (gate closed at +4.6 ps, routed past, stopped in the ECO route)
     - +9.0 (first route, SS)
     - 
     - +1.6 (first route, FF)
     - 0
     - 0 (router)
     - not read
   * - 14_closure
     - clean checkout of 5a6a2a1 to the sign-off run: gate open, incremental ECO route, SIGNOFF PASS (with the emptied pending list)
     - +16.6 (sign-off, SS)
     - 0
     - +4.7 (sign-off, FF)
     - 0
     - 0 (router), drc, lvs and routing pass
     - 9,527 (final)
   * - 15_release_1_1
     - clean checkout of 8074e83 to the sign-off run and the release run, with the lock: SIGNOFF PASS; the flow repeats runs/14, new timing models and netlists
     - +16.6 (sign-off, SS)
     - 0
     - +4.7 (sign-off, FF)
     - 0
     - 0 (router), drc, lvs and routing pass; router's check 0 confirmed
     - 9,527 (final)
   * - 16_release_1_2
     - clean checkout of 9c6af8e (queued drains): gate closed at +1.1 ps, routed past it with ROUTE_GATE=report; the ECO route's retry after DRT-1231 left 2,823 violations; sign-off by hand: SIGNOFF FAIL (hold, record), 27 passed
     - +3.8 (sign-off, SS)
     - 0
     - -0.9 (sign-off, TT, 1 endpoint)
     - 0
     - 0 (first route), 2,823 (ECO route); drc (118 windows), lvs and routing pass
     - 10,731 (final)
   * - 17_release_1_2_clean
     - clean checkout of 2b09c7a to the sign-off run: gate open at +13.2 ps, incremental ECO route clean on its second attempt; SIGNOFF FAIL on setup alone (-0.169 ps at SS, one endpoint), 27 passed; the threshold voltage ECO of c787765 tried on its ECO database
     - -0.2 (sign-off, SS)
     - -0.2
     - +6.5 (sign-off, FF)
     - 0
     - 0 (router, first and ECO route); drc (118 windows), lvs and routing pass
     - 10,845 (final)
   * - 18_release_1_2
     - clean checkout of ae3c206 to the sign-off run and the release run, with the lock: SIGNOFF PASS; the flow repeats runs/17 to the ECO route, and the threshold voltage ECO swaps one cell
     - +8.7 (sign-off, SS)
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0 (router, first and ECO route); drc (118 windows), lvs and routing pass; router's check 0 confirmed
     - 10,845 (final)
   * - 19_b8_first_pass
     - eight-bank derivative ``ostuni_dmc_b8`` (eeb548e): four placements on its 2:1 outline, the last within 8.3 ps at SS; clock tree; global route did not converge (7,379 overflow after 3 iterations, west of the spine); no detailed route or sign-off
     - -8.3 (placement, SS); -21.5 (clock tree)
     - -74.5 (placement); -263.4 (clock tree)
     - +4.4 (clock tree, FF)
     - 7,379 (3 iterations, trial session)
     - not run
     - 10,412 (synthesis)
   * - 20_b8_congestion
     - derivative with each bank's data registers fixed beside their macro pins (c29fa6e): clock tree; global route trials only, none converged
     - -44.4 (placement, SS); -56.8 (clock tree)
     - -1,265.9 (placement); -16,461.8 (clock tree)
     - +2.8 (clock tree, FF)
     - 1,161 (clock tree, 10 + 10 iterations, trial session); 1,501 on its global placement against 5,505 before
     - not run
     - 12,358 (placement)
   * - 21_release_1_3_first_pass
     - release 1.3 RTL (dc9f5f9, a8bccd8): global route with 1 overflow accepted; stopped in its setup repair at -165.7 ps; a trial of the release 1.2 RTL with the new constraints routed clean
     - 0.0 (placement, SS); +5.1 (clock tree); -147.0 (global route, before repair)
     - 
     - +8.0 (clock tree); -47.0 (global route, before repair)
     - 1 (M4, one gcell, after 30 iterations)
     - not run
     - 10,835 (clock tree, 68,841 cells)
   * - 22_release_1_3
     - release 1.3 (fce4d5c) from a clean checkout: M5 to M7 route margins cut, M8 straps every 10.8 um; global route with no overflow, gate open, routed clean, ECO round; recorded sign-off failed only on the stale pending drop row, release run SIGNOFF PASS (29 checks). The decoder mend (6e773d6) stopped at the gate at -15.5 ps
     - +7.0 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0 (router, first and ECO route); drc (118 windows), lvs and routing pass
     - 11,019 (final)
   * - 23_release_1_4
     - release 1.4 (1d567e8) from a clean checkout: the fill sequencer's claim compare at the head entries closed the path that stopped the parked-command mend; gate open at +10.1 ps, routed clean; the ECO route ended with 235 router markers that its checker does not find on the written layout; recorded sign-off SIGNOFF PASS (28 checks)
     - +7.0 (sign-off, SS)
     - 0
     - +5.7 (sign-off, SS)
     - 0
     - 0 (router, first route); 235 (router, ECO route), 0 confirmed by its checker; drc (118 windows), lvs and routing pass
     - 11,011 (final)
