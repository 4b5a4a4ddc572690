Runs
====

Each row is one run of the flow that decided something, with its record. Times are SS
(0.63 V, 100 C) with scan flip-flops, clock gates, 5% OCV and 28 ps setup uncertainty, ideal
clocks and placement parasitics, unless the record says otherwise. Hold is at FF before any hold
repair. Areas are standard cells without the lanes at the top.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - `first synthesis <first-synthesis.rst>`_
     - 75be65b
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - lane 3,962, top 4,438
   * - `west end <top-west-end.rst>`_
     - before 20932eb
     - top
     - placement
     - -632
     - not kept
     - not kept
     - not run
     - not run
     - not kept
   * - `first placement <first-placement.rst>`_
     - 20932eb
     - lane
     - placement
     - +17.8
     - 0
     - -9.8
     - not run
     - not run
     - 52.2% of the lane core
   * - `first placement <first-placement.rst>`_
     - 20932eb
     - top
     - placement
     - +44.5
     - 0
     - -10.0
     - not run
     - not run
     - 619.9 x 137.7 um strip

   * - `scan stitching <scan-stitching.rst>`_
     - ef47bdb
     - lane
     - scan
     - +13.9
     - 0
     - -10.2
     - not run
     - not run
     - 24 chains, longest 169
   * - `scan stitching <scan-stitching.rst>`_
     - ef47bdb
     - top
     - scan
     - +34.5
     - 0
     - not kept
     - not run
     - not run
     - 32 own chains, longest 255

   * - `first routed lane <first-lane-route.rst>`_
     - before 15416d5
     - lane
     - GDS
     - +14.9
     - 0
     - +8.3
     - 0
     - 0 router violations, deck not run
     - 3,139 cells

   * - `first full pass <first-full-pass.rst>`_, first lane run
     - before 703896f
     - lane
     - global route
     - -55.6
     - not kept
     - not kept
     - 0
     - not run
     - not kept
   * - `first full pass <first-full-pass.rst>`_, second lane run
     - before 4450c00
     - lane
     - global route
     - -64.7
     - not kept
     - not kept
     - 0
     - not run
     - not kept
   * - `first full pass <first-full-pass.rst>`_, third lane run
     - 4450c00
     - lane
     - GDS, sign-off
     - -13.6
     - -13.6
     - -111.3 (shift)
     - 0
     - 0 router, 30 deck
     - IR 1.0%
   * - `first full pass <first-full-pass.rst>`_, lane with 2.7 um straps
     - 5db251c
     - lane
     - GDS, sign-off
     - -16.4
     - -55.5
     - -103.3 (shift), -6.5 (func)
     - 0
     - 0 router, 30 deck
     - 23,503 cells, 3,391.5 um²
   * - `first full pass <first-full-pass.rst>`_, top
     - e3d3d69
     - top
     - clock tree, stopped in repair
     - -769.3 (before repair, placement parasitics)
     - -211,744
     - not kept
     - not run
     - not run
     - 34,130 cells synthesized
   * - `lane timing ECO <lane-eco.rst>`_
     - c1cc1c1
     - lane
     - GDS, sign-off (OPEN on DRC)
     - +2.0
     - 0
     - +1.1 (FF, func and shift)
     - 0
     - 0 router, 30 deck
     - 23,553 cells, 3,397.3 um²
   * - `top clock tree <top-clock-tree.rst>`_
     - 8cde509
     - top
     - clock tree, before repair
     - -246.7 (placement parasitics)
     - -56,456
     - not kept
     - not run
     - not run
     - 108 clock gate copies, 2,818 balancing buffers
   * - `top first route <top-first-route.rst>`_
     - 213e704
     - top
     - global route, stopped in repair
     - -396.6 (global routes; -202.6 after the tree's repair)
     - -342,240
     - -235.5 (SS, global routes)
     - 10,230 tiles
     - not run
     - not kept
   * - `top placement regions <top-placement-regions.rst>`_
     - 0c2a58a
     - top
     - placement; global route trial
     - +26.3 (placement parasitics)
     - 0
     - +6.5
     - 70,872 (M6 58,863) at adjustment 0.2, before the M5 change
     - not run
     - 6,388
   * - `top placement regions <top-placement-regions.rst>`_, rebuilt top
     - 9f60f81
     - top
     - clock tree; global route trial on the placement
     - -205.7 (after the tree, before repair, placement parasitics)
     - not kept
     - not kept
     - 2,363 (M6 2,249), 145 tiles
     - not run
     - 42 clock gate copies, 898 balancing buffers
   * - `top first routed <top-first-routed.rst>`_, rebuilt top of the freeze
     - 918ddc3, route stage of 38e9fb1
     - top
     - final stage and GDS; sign-off stopped in DRC
     - -355.0 (final stage, extracted)
     - -88,273
     - -326.3 (FF)
     - 1,904 (M6 1,595), 452 tiles; 0 router violations
     - not run
     - not kept
   * - `top first routed <top-first-routed.rst>`_, new top
     - cd1270b RTL, 38e9fb1 tree, 2ae2c76 final
     - top
     - GDS and whole sign-off run (OPEN)
     - -337.1
     - -187,300
     - -81.0 (FF)
     - 1,846 (M6 1,798), 283 tiles; 0 router violations
     - 28 M4.S.2 inside lane 5 (174 of 868 windows)
     - 8,158.8 (cells of the top)
   * - `clean build <clean-build.rst>`_, lane
     - aa12808, final stage 400fcc5
     - lane
     - GDS and whole sign-off run (FAIL on one hold endpoint)
     - +11.5
     - 0
     - -0.7 (FF, every mode)
     - 0; 0 router violations
     - 30 M4.S.2 inside data store 3
     - 3,393.6
   * - `clean build <clean-build.rst>`_, lane ECO hold margin 10 ps (not committed)
     - 400fcc5 with the margin
     - lane
     - GDS and whole sign-off run (FAIL on one hold endpoint)
     - +12.6
     - 0
     - -3.3 (FF, shift)
     - 0; 0 router violations
     - 30 M4.S.2 inside data store 3
     - 3,395.6
   * - `clean build <clean-build.rst>`_, top on the earlier grid
     - aa12808, ECO constraints 9fd33ee
     - top
     - global route, stopped at the 400 ps limit
     - -468.0 (global routes, the flow's constraints)
     - -218,058
     - -123.7 (FF)
     - 1,440, 255 tiles
     - not run
     - not kept
   * - `clean build <clean-build.rst>`_, top on the new grid, before its ECO
     - 0da7c48, route 6e15ee3, final stage by hand 0bca3e8
     - top
     - GDS and whole sign-off run (FAIL)
     - -281.4 (registers), -546.1 (scan outputs)
     - -117,900 (registers, func SS)
     - -174.1 (FF)
     - 1,723, 383 tiles; 0 router violations
     - 28 M4.S.2 inside lane 5 (174 windows)
     - 8,134.8 (cells of the top)
   * - `build on one commit <one-commit-build.rst>`_, top
     - d26de71 to the tree's repair, 46bc3e4 from routing
     - top
     - GDS and whole sign-off run, from make signoff (FAIL)
     - -127.9 (registers), -76.6 (scan outputs)
     - -101,500 (registers, func SS)
     - -132.8 (FF)
     - 450 markers; 0 router violations
     - 28 M4.S.2 inside lane 5 (174 windows)
     - 8,524.3 (cells of the top)
   * - `build on one commit <one-commit-build.rst>`_, route-stage repair trials
     - d26de71 and local changes, on the clean build's tree
     - top
     - global route and its repair, stopped before detailed routing
     - -171.8 (global routes, after repair)
     - -203,509 (global routes)
     - -86.4 (FF, global routes)
     - 389 markers
     - not run
     - not kept
   * - `region clock trees <top-clock-regions.rst>`_, trunk from the west end
     - local changes on 94770e9, on the one-commit build's scan database
     - top
     - clock tree, balanced against global routes
     - -171.6 (placement parasitics)
     - -92,889
     - not run
     - not run
     - not run
     - not kept
   * - `region clock trees <top-clock-regions.rst>`_, trunk from the middle
     - local changes on 94770e9, on the one-commit build's scan database
     - top
     - clock tree and its repair
     - -86.5 after the tree, -74.4 after its repair (placement parasitics)
     - -36,131, then -30,762
     - -0.1 (FF, after repair)
     - not run
     - not run
     - not kept
   * - `build with region clock trees <region-tree-build.rst>`_, lane
     - 28a8f8e
     - lane
     - GDS and whole sign-off run (OPEN on DRC)
     - +11.9
     - 0
     - +0.3 (shift, FF)
     - 0
     - 30 M4.S.2 inside data store 3 (36 windows)
     - 3,401.0
   * - `build with region clock trees <region-tree-build.rst>`_, top
     - 0035f3c
     - top
     - GDS and sign-off in part (OPEN on slack and slew)
     - -108.3
     - -28,970 (func SS)
     - -45.1 (FF)
     - 190 markers; 0 router violations
     - not run
     - not kept
   * - `top congestion <top-congestion.rst>`_, M6 and M7 reserve 0.1
     - 688a014 on the tree of 0035f3c
     - top
     - global route
     - -176.9
     - not kept
     - -69.0 (FF)
     - 11 markers
     - not run
     - not kept
   * - `build of the two-entry skid RTL <skid-build.rst>`_, lane
     - 093bca2
     - lane
     - GDS and whole sign-off run (FAIL on slack and clocks)
     - +2.7
     - 0
     - -7.3 (shift, FF)
     - 0
     - 30 M4.S.2 inside data store 3
     - 3,409.3
   * - `build of the two-entry skid RTL <skid-build.rst>`_, top
     - 093bca2
     - top
     - GDS and whole sign-off run (FAIL)
     - -7.6
     - -7.6 (func SS)
     - -56.8 (shift, FF)
     - 268 markers; 0 router violations
     - 28 M4.S.2 inside lane 5's data store 3 (174 windows)
     - 7,907.0
   * - `ECO with held routes <eco-held-routes.rst>`_, lane
     - c1a5428 on the routed lane of 093bca2
     - lane
     - ECO, final, sign-off parasitics, slack and clocks
     - -0.7
     - -0.7
     - +6.2
     - 0
     - not run
     - not kept
   * - `ECO with held routes <eco-held-routes.rst>`_, top
     - c1a5428 on the routed top of 093bca2
     - top
     - ECO repair and first detailed route (4 violations, second pass unfinished)
     - -7.6 (ECO's own figure)
     - -9.8 (ECO's own figure)
     - +9.5 (FF, ECO's own figure)
     - not run
     - not run
     - not kept
   * - `hold repair and scan ports <hold-and-scan-ports.rst>`_, lane ECO
     - 0db86ed on the routed lane of 093bca2
     - lane
     - ECO, final, sign-off parasitics, slack, clocks and electrical
     - +3.2
     - 0
     - +6.0
     - 0
     - not run
     - not kept
   * - `hold repair and scan ports <hold-and-scan-ports.rst>`_, top hold
     - 313e4d9 on the routed top of 093bca2
     - top
     - port hold delay cells on sign-off's parasitics
     - -7.6
     - -7.6
     - -23.0 (FF, from -55.2)
     - not run
     - not run
     - not kept
   * - `hold repair and scan ports <hold-and-scan-ports.rst>`_, build of these changes
     - 288459f, ECO from b426169
     - lane
     - ECO detailed route (57 router violations); sign-off not recorded
     - +14.2 (ECO's own figure)
     - 0 (ECO's own figure)
     - +20.0 (FF, ECO's own figure)
     - 0 markers
     - not run
     - not kept
   * - `build with repeaters <repeater-build.rst>`_, lane ECO trial D
     - 391ddfc on the routed lane of 288459f
     - lane
     - ECO, two runs, 0 router violations
     - +14.2 (ECO's own figure)
     - 0 (ECO's own figure)
     - +20.0 (FF, ECO's own figure)
     - 0 markers
     - not run
     - not kept
   * - `build with repeaters <repeater-build.rst>`_, lane
     - 391ddfc
     - lane
     - whole sign-off
     - +16.7
     - 0
     - +4.8
     - 0 markers
     - 30 M4.S.2 ('tool:' row)
     - 3,450.9
   * - `build with repeaters <repeater-build.rst>`_, top
     - e9ce3c5
     - top
     - detailed route (0 router violations); ECO and sign-off not reached
     - -15.5 (after repair at global route, its own figure)
     - -41.7 (its own figure)
     - -33.2 (FF, global-route parasitics)
     - 89 markers before repair
     - not run
     - not kept
   * - `top ECO and sign-off <top-eco-build.rst>`_, repair trials A and B
     - 3ff7345 and 22b1bf7 on the routed top of e9ce3c5
     - top
     - ECO repair, before legalization
     - -14.1 (A), +5.0 (B) (ECO's own figures)
     - -34.3 (A), 0 (B) (ECO's own figures)
     - -3.2 (A), -6.7 (B) (FF, ECO's own figures)
     - not run
     - not run
     - not kept
   * - `top ECO and sign-off <top-eco-build.rst>`_, routed top before its ECO
     - e9ce3c5
     - top
     - sign-off run stopped before its clock, DRC and mutant checks
     - -2.1
     - -3.0
     - -29.6 (FF); -49.0 in shift
     - 0 router violations
     - not run
     - not kept
   * - `top ECO and sign-off <top-eco-build.rst>`_, ECO with held routes
     - 22b1bf7 on the routed top of e9ce3c5
     - top
     - ECO detailed route, 6 violations, then the router aborted
     - +5.0 (ECO's own figure)
     - 0 (ECO's own figure)
     - -6.7 (FF, ECO's own figure)
     - 6 markers
     - not run
     - not kept
   * - `top ECO and sign-off <top-eco-build.rst>`_, ECO rerouting every net
     - f27c884 on the routed top of e9ce3c5
     - top
     - whole sign-off
     - -179.6
     - -7,274
     - -31.2 (FF); -33.0 in shift
     - 1 router marker
     - see the record
     - not kept
   * - `split clock leaves <leaf-split-build.rst>`_, ECO with the estimate (trial P2)
     - bdac084 on the routed top of e9ce3c5
     - top
     - ECO, final stage, sign-off of parasitics, slack and electrical
     - -0.1
     - -0.1
     - -29.9 (FF); -31.5 in shift
     - 0 router violations
     - not run
     - not kept
   * - `split clock leaves <leaf-split-build.rst>`_, lane of the build
     - bdac084
     - lane
     - whole sign-off (SIGNOFF OPEN, DRC 'tool:' row)
     - +16.7
     - 0
     - +5.7 (FF); +5.1 in shift
     - 0 router violations
     - 30 M4.S.2 ('tool:')
     - 3,451
   * - `split clock leaves <leaf-split-build.rst>`_, routed top of the build
     - bdac084, ECO at 39447b6
     - top
     - detailed route; ECO stopped on GRT-0703
     - -78.3 (ECO's reading of sign-off's parasitics)
     - -13,419
     - -69.6 (FF, ECO's reading)
     - 0 router violations
     - not run
     - not kept
   * - `split clock leaves <leaf-split-build.rst>`_, top ECO without buffer removal
     - 0f3889b on the routed top of bdac084
     - top
     - ECO repair; its detailed route was stopped unfinished
     - +5.1 (ECO's own figure)
     - 0 (ECO's own figure)
     - +10.0 (FF, ECO's own figure)
     - not reached
     - not run
     - not kept
   * - `CONTROL reset mend <control-reset-build.rst>`_, lane of the build
     - 00ef59e (lane files as at 6c9c9b7)
     - lane
     - whole sign-off (SIGNOFF OPEN, DRC 'tool:' row), equal to the lane of bdac084
     - +16.7
     - 0
     - +5.7 (FF); +5.1 in shift
     - 0 router violations
     - 30 M4.S.2 ('tool:')
     - 3,451
   * - `CONTROL reset mend <control-reset-build.rst>`_, top after its ECO
     - 6c9c9b7
     - top
     - whole sign-off
     - -80.1
     - -148.2
     - -24.0 (FF); -25.2 in shift
     - 0 router violations
     - 28 M4.S.2 ('tool:')
     - 8,267
   * - `pinned thread counts <pinned-threads-build.rst>`_, build A top after its ECO
     - cb6223a (ECO files of 174fb18)
     - top
     - sign-off, partial (machine replaced before its verdict)
     - -68.4
     - -168.7
     - -21.8 (FF); -24.6 in shift
     - 1 M2 marker after the ECO
     - not reached
     - not kept
   * - `pinned thread counts <pinned-threads-build.rst>`_, build C top
     - deca3e9
     - top
     - ECO stopped on DRT-1231 in all six runs
     - +3.6 (ECO's own figure after repair)
     - not kept
     - -3.8 (FF, ECO's own figure)
     - 0 router violations in the route stage
     - not run
     - not kept
   * - `ECO that routes a stopping flop's nets anew <eco-access-nets.rst>`_, build C top
     - c9953ec on the routed top of deca3e9
     - top
     - whole sign-off
     - -104.0
     - -193.8
     - -7.9 (FF); -9.9 in shift
     - 0 router violations
     - 28 M4.S.2 ('tool:')
     - 8,274
   * - `ECO that routes a stopping flop's nets anew <eco-access-nets.rst>`_, clean build D top
     - c9953ec
     - top
     - whole sign-off and own checks
     - -58.8
     - -95.1
     - -21.0 (FF); -22.8 in shift
     - 1 M2 marker against lane 3
     - 28 M4.S.2 ('tool:')
     - not kept

From the first full pass on, WNS, TNS and hold are sign-off's figures on extracted parasitics
with propagated clocks. ``runs/signoff.csv`` holds each level's figures as ``signoff run --record``
writes them, the lane from its run in build C of the record 'ECO that routes a stopping flop's nets anew',
which gave the same figures as the lane of commit bdac084, and the top from that build's run.
