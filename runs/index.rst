Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - instances
     - record
   * - first synthesis
     - synthesis
     - +218 (no wires)
     - 0
     - -12 (no tree)
     - not run
     - not run
     - 48,490
     - r01_first_synthesis.rst
   * - first placement
     - detailed placement
     - -28
     - -279
     - -16 (no tree)
     - 1,967 (earlier placement)
     - not run
     - 64,176 with taps
     - r02_first_placement.rst
   * - lane pins in the band
     - global placement
     - +206 (after resize)
     - 0
     - -16 (no tree)
     - 1,701
     - not run
     - about 56,000 with taps
     - r03_lane_pins_in_band.rst
   * - stitched placement
     - detailed placement
     - 0 (worst +206.8)
     - 0
     - not judged (no tree)
     - not run
     - not run
     - 56,330 with taps
     - r04_stitched_placement.rst
   * - first clock tree
     - clock tree (stopped in hold repair)
     - 0
     - 0
     - -144 after 11,578 buffers (from -220)
     - not run
     - not run
     - stopped
     - r05_first_clock_tree.rst
   * - balanced clock tree
     - clock tree
     - +3.2 (placement parasitics)
     - 0
     - -7.1 after detailed placement, from -84 before repair
     - not run
     - not run
     - 66,679 with taps
     - r06_balanced_clock_tree.rst
   * - east pair at the east edge
     - clock tree, then routing
     - +7.4 after the tree (placement parasitics)
     - 0
     - +13.7 after the tree
     - 1,130 at global placement (3 iterations), against 2,535
     - see the routed run
     - 64,789 with taps after the tree
     - r07_east_pair_at_edge.rst
   * - first routed database
     - detailed route, GDS, full sign-off; post-route repair stopped
     - -103.3 (signoff, routed, before repair)
     - -2,050
     - -82.0 at SS, -71.7 at FF
     - 885 after ten iterations
     - 20 router violations; 4,939 V8 markers in the grid
     - 160,840 with fill (59,877 standard cells)
     - r08_first_routed_database.rst
   * - post-route repair stage and grid fix
     - post-route repair; its detailed routing stopped at iteration 13
     - +4.6 by the repair's own estimate (not judged)
     - not judged
     - -45.3 by the repair's own estimate, then 13 buffers (not judged)
     - 3,938 around kept wires (says little)
     - 300 router violations at iteration 13; grid fix: no judged DRC marker on 61 windows
     - 6,698 instances new, resized or moved
     - r09_post_route_repair.rst
   * - post-route stage routed from no wires; trials at global route
     - post-route stage to GDS (detailed routing to iteration 20); trials: repair at global route, pin-edge blockages
     - -171.4 (signoff, routed, after the post-route stage); global-route repair trial: -123.5 after its second route
     - -210 (signoff, 5 endpoints)
     - -50.0 at FF, -16.0 at TT, -1.7 at SS (signoff); global-route repair trial: -44.8
     - 1,352 (post-route stage); trials: 1,130 committed and 882 with pin-edge strips at global placement, 911 and 752 after the tree
     - 166 router violations at iteration 20 (r08: 20); 11 DRC markers beyond a stock block's, 24 LVS shorts
     - as r09
     - r10_post_route_routing.rst
   * - pin-edge strips and setup reserve, from synthesis; timing patch on r10's database
     - r11: detailed routing (184 violations after iteration 16, stopped with the session); patch: GDS and full sign-off
     - patch: -22.4 (signoff, 2 endpoints); r11: +35.3 after the tree's repair (placement parasitics)
     - patch: -40 (signoff)
     - patch: met at every corner (signoff); r11: +15.0 after the tree's repair
     - r11: 741 after ten iterations; patch: none for its 196 nets
     - patch: 169 router violations (r10's 166 and 3 corner spacings), 11 DRC markers, 24 LVS shorts
     - patch: 147 hold buffers in, 5 out
     - r11_pin_edge_strips.rst
   * - make signoff from an empty build folder, with the timing patch as post-route stage
     - GDS and full sign-off, one command (5 h 21 min)
     - -15.7 (signoff, 1 endpoint); -59.8 after detailed routing
     - -15.7 (signoff)
     - -14.7 at FF, -10.9 at SS (signoff); -139.7 after detailed routing
     - 892 after ten iterations
     - 6 router violations after iteration 20; after the patch 584 in sign-off's routing check, 68 DRC markers beyond a stock block's, 142 LVS shorts
     - patch: 1,425 instances new, resized or moved (1,402 hold buffers), 2,630 nets routed in 3 chunks
     - r12_make_signoff.rst
   * - trials on r12's databases: layer adjustments at global route, split clock gates, estimate correlation
     - global route of r12's tree; the tree's stage on r12's placement (two trials); detailed routing of r12's whole
       database with its wires kept (stopped at 27 GB)
     - +20.8 after the tree's repair (placement parasitics, 24-register trial)
     - 0 after the tree's repair
     - +5.0 after the tree's repair (hold margin 5 ps)
     - 49 after ten iterations on r12's tree (r12: 892)
     - not run
     - 60,689 after the tree (r12: 64,789), 2,436 hold buffers (r12: 6,419)
     - r13_split_gates.rst
   * - closure flow from synthesis (make signoff, --record)
     - detailed routing (2 h 34 min), timing patch stopped in its second chunk; no sign-off
     - +36.1 on the router's database (extraction, flow constraints)
     - 0
     - -15.2 on the router's database (1,435 endpoints under 5 ps), +5.0 after the patch's repair (estimate)
     - 89 after ten iterations
     - 8 router violations after iteration 20; patch chunks 270 and 2,064
     - 61,196 standard cells after global route; patch: 841 instances new, resized or moved
     - r13_split_gates.rst
   * - trials on r13's and r14's databases: threshold swaps in the patch, the tree's stage and global route
     - the patch's edit session on r13's router database; the tree's stage on r14's placement (ct4); global route of
       ct4's tree (gx4: with swaps it stopped on EST-0104 three times, without them it ran)
     - +36.1 on r13's router database (swaps keep 5 ps)
     - 0
     - r13's router database: -15.2 to -11.0 after 338 swaps, 186 patch hold buffers (676 without swaps)
     - gx4: 116 after ten iterations
     - not run
     - ct4: 1,956 hold buffers after the tree (r14: 2,588); gx4: 62,678 cells after global route (r14: 63,219)
     - r14_threshold_swaps.rst
   * - closure flow from synthesis (make signoff, --record), hold margin 15 ps at global route, threshold swaps in the patch
     - GDS and full sign-off, one command (about 5 h 20 min): SIGNOFF FAIL (slack row stale), open routing, drc, lvs, clocks, electrical
     - +34.2 on the router's database (extraction, flow constraints), +34.2 after the patch; +34.2 (signoff)
     - 0
     - -5.8 on the router's database (TNS -22.7), +1.9 after the patch; +2.3 (signoff)
     - 89 after ten iterations
     - 3 router violations after iteration 20; patch session 466; sign-off: 765 routing violations, 104 DRC markers beyond a stock block's, 37 LVS shorts
     - 63,219 standard cells after global route; patch: 38 instances new, resized or moved, 18 swapped
     - r14_threshold_swaps.rst
   * - closure flow from synthesis (make signoff, --record), hold margin 20 ps at global route, patch of threshold swaps only, detailed routing to iteration 30
     - GDS and full sign-off, one command (3 h 32 min): SIGNOFF FAIL (slack: hold; lvs and drc rows stale), open routing, clocks, electrical; views check 24 passed, 2 failed
     - +19.4 on the router's database (extraction, flow constraints), +19.4 after the patch; +14.0 (signoff)
     - 0
     - -21.4 on the router's database (TNS -68.3), -21.4 after the patch (TNS -51.1); -21.4 (signoff, 5 endpoints)
     - 95 after ten iterations
     - 3 router violations after iteration 30; sign-off: 3 routing violations, no DRC marker beyond a stock block's, LVS clean
     - 67,689 standard cells after global route (9,297 hold buffers); patch: 9 threshold swaps, no cell added or moved
     - r15_make_signoff.rst
   * - trials on r15's inputs: output port buffers at their pins; cluster diameter of 25 um for the tree
     - global route (port buffers); clock tree (diameter)
     - tree's stage, placement estimates at SS: +56.8 (r15: +59.0)
     - not judged
     - tree's stage at SS: -12.5 (r15: -13.3); 2,207 hold buffers with the 25 um diameter (r15: 2,029)
     - 94 (port buffers)
     - not run
     - 66,794 standard cells after global route (port buffers)
     - r15_make_signoff.rst
   * - trial of the post-route stage on r15's router database (first version, without the leaf move)
     - post-route stage: edits, incremental global route, detailed routing of the whole database (6 threads, 36
       min, peak 32 GB)
     - +19.4 on its extraction
     - 0
     - +2.1 on its extraction (r15's patch: -21.4)
     - not run
     - 2 router violations after 16 iterations (r15's M4 pair at banks 14 and 15)
     - r15's cells and 10 new
     - r16_post_route_stage.rst
   * - make signoff from an empty build folder (--record), global route at 15 ps of hold, post-route stage routed
       by the detailed router over the whole database
     - GDS and full sign-off, one command (3 h 45 min): SIGNOFF FAIL (slack, clocks and electrical on stale pending
       rows only), open routing; views check 26 of 26
     - +17.7 on the router's database, +17.7 after the stage; +18.3 (signoff)
     - 0
     - -5.5 on the router's database (TNS -9.3), +2.5 after the stage; +2.5 (signoff)
     - 94 after ten iterations
     - 12 router violations after iteration 28, 5 after the stage; sign-off: 5 routing violations, no DRC marker
       beyond a stock block's, LVS clean
     - 62,846 standard cells after global route (4,743 hold buffers); stage: 2 cells added, 12 swapped, 2
       registers moved to another leaf
     - r16_post_route_stage.rst
   * - trials on r16's databases: tree options, power stacks beside the SRAM pin edges
     - clock tree (two option sets); detailed routing of the whole database after removing stacks (two sessions)
     - not judged
     - 0
     - not judged
     - not run
     - 2 router violations without the strap stacks at the pin-edge corners, 0 without the SRAM stripe stacks there
       as well (r16: 5)
     - tree: 1,964 and 2,004 hold buffers
     - r16_post_route_stage.rst
   * - make signoff from an empty build folder (--record), grid stacks kept out of the SRAM pin-edge corners
     - GDS and full sign-off, one command (2 h 48 min): SIGNOFF FAIL on the routing check's stale pending row only;
       SIGNOFF PASS on the same build with the row removed (commit 9b864ce); views check 26 of 26
     - +34.1 on the router's database, +34.1 after the stage; +34.8 (signoff)
     - 0
     - +5.1 on the router's database, +5.1 after the stage; +5.1 (signoff)
     - 77 after ten iterations
     - 0 router violations after iteration 21, 0 after the stage; sign-off: routing passes, no DRC marker beyond a
       stock block's, LVS clean
     - 62,531 standard cells after global route (4,413 hold buffers); stage: 1 cell added, 4 swapped, 1 register
       moved to another leaf
     - r17_make_signoff.rst
   * - release run of release 1.0: make signoff from a clean checkout of commit 9b864ce (--record)
     - GDS and full sign-off, one command (2 h 33 min): SIGNOFF FAIL, electrical (3 slew pins at SS on one scan
       net); views check 26 of 26
     - +26.7 on the router's database, +26.7 after the stage; +25.8 (signoff)
     - 0
     - +4.6 on the router's database, +1.3 after the stage; +1.3 (signoff)
     - 77 after ten iterations
     - 0 router violations after iteration 13, 0 after the stage; sign-off: routing passes, no DRC marker beyond a
       stock block's, LVS clean
     - 62,538 standard cells after global route (4,420 hold buffers), 62,539 final
     - r18_release_1_0.rst
   * - release run of release 1.1: make signoff from a clean checkout of commit 527e48f
     - GDS, own checks and views (2 h 45 min); sign-off refused --record and --release together, then on the same
       build: SIGNOFF PASS with --record, SIGNOFF PASS (29 passed) with --release; views check 26 of 26
     - +27.3 on the router's database, +27.3 after the stage; +27.4 (signoff)
     - 0
     - +1.6 on the router's database, +1.2 after the stage; +1.2 (signoff)
     - 77 after ten iterations
     - 0 router violations after iteration 26, 0 after the stage; sign-off: routing passes, no DRC marker beyond a
       stock block's, LVS clean
     - 62,525 standard cells after global route, 62,526 final; stage: 2 swapped, 1 hold buffer, 1 register moved to
       another leaf, no limit buffer, no second round
     - r19_release_1_1.rst
   * - release run of release 1.2: make signoff from a clean checkout (started at 821a152, stage and sign-off on
       6c19aae), --record, then --release on the same build
     - GDS, own checks, views and full sign-off (2 h 33 min): SIGNOFF PASS with --record (28 passed),
       SIGNOFF PASS (29 passed) with --release; views check 26 of 26
     - +27.7 on the router's database, +27.7 after the stage; +27.2 (signoff)
     - 0
     - +5.1 on the router's database, +6.3 after the stage; +6.3 (signoff)
     - 77 after ten iterations
     - 0 router violations after iteration 12, 0 after the stage; sign-off: routing passes, no DRC marker beyond a
       stock block's, LVS clean
     - 62,537 standard cells after global route, 62,542 final; stage: 5 hold and 3 slew swaps, 1 limit buffer, 3 hold
       buffers, 1 register moved to another leaf, no second round
     - r20_release_1_2.rst
   * - trial of the post-route stage's second round: make patch on r20's routed database with a 250 ps slew limit
       given to the stage alone (commit 1743547)
     - post-route stage, two rounds (1 h 20 min); the first round kept
     - +27.7 on the router's database; +27.8 after round one, -4.5 after round two (stage's extractions)
     - not read
     - +5.1; +6.35 after round one, +5.98 after round two
     - not run
     - 0 router violations after each round
     - round one: 151 slew swaps, 215 repair buffers, 1 limit buffer, 5 hold buffers; round two: 6 limit buffers
     - r21_second_round_trial.rst
