Runs
====

Each row is one run of the flow or of the sign-off command. Figures are at the
slow corner (SS, 0.63 V, 100 C) unless a column says otherwise. Before the
clock tree, clocks are ideal and hold figures only show the input minimums
that the tree and hold repair must cover. A record of each run that decided
something is linked from the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - `tile-place-1 <tile_place.rst>`_
     - uncommitted RTL
     - tile, global and detailed placement
     - +11.1
     - 0
     - -92.9 (ideal clock)
     - not run
     - not run
     - 3,372 um2 cells, 54.7%
   * - `tile-place-2 <tile_place.rst>`_
     - 4af841c
     - tile, global and detailed placement
     - +49.9
     - 0
     - -83.1 (ideal clock)
     - not run
     - not run
     - 3,392 um2 cells, 55.0%
   * - `tile-place-3 <tile_place.rst>`_
     - f24e20c
     - tile, placement in CI (clean clone), split pipeline gate
     - +48.2
     - 0
     - -82.8 (ideal clock)
     - not run
     - not run
     - 3,395 um2 cells, 55.0%
   * - `tile-cts-1 <tile_cts.rst>`_
     - 4af841c
     - tile, clock tree; hold repair stopped
     - not read
     - not read
     - -108 (stopped)
     - not run
     - not run
     - not read
   * - `tile-cts-2 <tile_backend.rst>`_
     - f24e20c
     - tile, clock tree with the split pipeline gate
     - +18.5
     - 0
     - -107.8 (FF)
     - not run
     - not run
     - 57.1%
   * - `tile-hold-1 <tile_backend.rst>`_
     - f24e20c
     - tile, hold repair with delay cells
     - +2.5
     - 0
     - -43.7 (FF), 355 endpoints
     - not run
     - not run
     - 58.8%
   * - `tile-grt-1 <tile_backend.rst>`_
     - f24e20c
     - tile, global route; detailed route stopped
     - +12.7
     - 0
     - -43.7 (FF), 427 endpoints
     - 0
     - 9,566 router violations after pass 1
     - 59.0%
   * - `cluster-place-1 <cluster_place.rst>`_
     - 5163884
     - top, placement on an estimated tile
     - -15.5
     - -95.2
     - not read
     - not run
     - not run
     - 3,379 um2 own cells, die 1,066 x 180 um
   * - `cluster-place-2 <cluster_place.rst>`_
     - 4af841c
     - top, placement on views of the placed tile
     - +178.0
     - 0
     - not read
     - not run
     - not run
     - 3,393 um2 own cells, die 1,094 x 180 um
   * - `cluster-cts-1 <cluster_backend.rst>`_
     - d22b6eb
     - top, clock tree and repair
     - -58.9
     - -58.9
     - +20.1 (SS), +0.5 (FF)
     - not run
     - not run
     - about 31,500 own cells
   * - `cluster-grt-1 <cluster_backend.rst>`_
     - d22b6eb
     - top, global route; detailed route unfinished
     - -7.6
     - -7.6
     - +22.8 (SS), +8.4 (FF)
     - 0
     - not run
     - about 32,600 own cells

   * - `tile-hold-2 <tile_signoff.rst>`_
     - ee7f472
     - tile, tree and hold repair with the halo hold split
     - +2.5
     - 0
     - -3.3 (FF)
     - not run
     - not run
     - 236 hold buffers
   * - `tile-route-1 <tile_signoff.rst>`_
     - ee7f472
     - tile, global and detailed route (81 minutes)
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - 
   * - `tile-eco-1 to tile-eco-3 <tile_signoff.rst>`_
     - e5e2c4d to 380e654
     - tile, rerouting ECO; stopped
     - -16.3 before
     - 
     - -7.0 (FF) before
     - 
     - 350 markers at the stop
     - 
   * - `tile-eco-4 <tile_signoff.rst>`_
     - 1cb6707
     - tile, threshold swap ECO (40 swaps)
     - +0.1
     - 0
     - -3.0 (FF)
     - 
     - wires kept
     - 
   * - `tile-signoff-1 <tile_signoff.rst>`_
     - a8164cc
     - tile, whole sign-off run of the router's database: FAIL
     - -12.0
     - -12.0
     - -10.4 (FF), 45 endpoints
     - 
     - 0
     - 3,612.6 um2 cells, 59.1%
   * - `tile-signoff-2 <tile_signoff.rst>`_
     - 0f7c294
     - tile, whole sign-off run after the swap ECO: FAIL
     - -3.5 (outputs)
     - -9.2
     - -6.3 (FF), 45 endpoints
     - 
     - 0
     - 3,612.6 um2 cells, 59.1%
   * - `tile-signoff-3 <tile_signoff.rst>`_
     - 502e56b
     - tile, whole sign-off run with the pending list: OPEN
     - -3.5 (outputs)
     - -9.2
     - -6.3 (FF), 45 endpoints
     - 
     - 0
     - 3,612.6 um2 cells, 59.1%
   * - `tile-eco-5 <tile_signoff.rst>`_
     - e3b82a3, with the ECO script of b96e210
     - tile, rerouting ECO: 136 halo delay cells, slew split, nets over changed cells routed again
     - +2.9
     - 0
     - +2.9 (FF)
     - 
     - 0 markers
     - 199 cells added
   * - `tile-signoff-4 <tile_signoff.rst>`_
     - b96e210
     - tile, whole sign-off run after the rerouting ECO: PASS
     - +2.9
     - 0
     - +2.9 (FF)
     - 
     - 0
     - 3,629.1 um2 cells, 59.4%
   * - `cluster-clock-1 to cluster-clock-3 <cluster_clock.rst>`_
     - dee64d3 to a1276b8
     - top, trunk and column trees rebuilt on the placed top
     - 
     - 
     - 
     - 
     - 
     - 4,986 hold buffers
   * - `cluster-grt-2 <cluster_clock.rst>`_
     - c912eb5
     - top, SLVT trunk, global route on stand-in tile views
     - -159.6 (scan only)
     - -328.0
     - +34.2 (SS), +2.8 (FF)
     - 0
     - not run
     - 
   * - `cluster-route-1 <cluster_clock.rst>`_
     - 0f7c294
     - top, detailed route; stopped in its first pass
     - 
     - 
     - 
     - 
     - 3,685 markers at 40% of the first pass
     - 

   * - `cluster-cts-4 <cluster_clock.rst>`_
     - 0f7c294
     - top, tree and repair again on the tile's hand-off views
     - -113.8 (scan only)
     - -302.9
     - +3.4
     - 
     - not run
     - 4,932 hold buffers
   * - `cluster-grt-3 <cluster_clock.rst>`_
     - 0f7c294
     - top, global route on the hand-off views
     - -4.9 (scan), -0.02 (cfg_data)
     - -4.9
     - +15.0 (SS), +0.9 (FF)
     - 0
     - not run
     - 524 more hold buffers

   * - `cluster-route-2 <cluster_route.rst>`_
     - 502e56b
     - top, detailed route of cluster-grt-3 (2 h 48 min on 8 threads)
     - 
     - 
     - -16.6 (FF), 370 endpoints, extracted
     - 
     - 0 markers
     - 562 mm of wire
   * - `cluster-eco-1 <cluster_route.rst>`_
     - e3b82a3 to b2a2559
     - top, clock ECO (393 swaps) and threshold swap ECO (12 swaps), GDS
     - +15.3 (ECO's own timing)
     - 0
     - -12.1 (FF), 32 endpoints
     - 
     - wires kept
     - top registers 417 to 497 ps at SS
   * - `cluster-signoff-1 <cluster_signoff.rst>`_
     - b2a2559
     - top, first whole sign-off run: FAIL, 23 passed
     - -29.1
     - -82.7
     - -11.9 (FF), 28 endpoints
     - 
     - 0 (396 of 1,980 windows)
     - 4,637.3 um2 of top cells
   * - `tile-rebuild-1 <tile_signoff.rst>`_
     - 37313a4
     - tile rebuilt from the committed flow, to views
     - +2.9 (as tile-eco-5)
     - 0
     - +2.9
     - 0
     - 0 markers
     - every stage figure as before
   * - `cluster-cts-5 <cluster_clock.rst>`_
     - 37313a4
     - top rebuilt on the rebuilt tile's views, tree with a buffer at each tile pin
     - -25.2 (scan inputs)
     - -55.7
     - +3.0 (FF)
     - 
     - 
     - tile pins 276.4 to 280.2 ps
   * - `cluster-grt-4 <cluster_clock.rst>`_
     - 627a1eb
     - top, global route
     - -284.9 (tile 0 scan input)
     - -290.1
     - -92.5 (FF)
     - 0
     - 
     - tile pins 306.2 to 330.7 ps
   * - `cluster-route-3 <cluster_route.rst>`_
     - 7a67141
     - top, detailed route on 12 threads (2 h 4 min)
     - 
     - 
     - 
     - 
     - 0 markers
     - 566 mm of wire
   * - `cluster-eco-3 <cluster_route.rst>`_
     - f804e60, final stage 02631c1
     - top, clock ECO (409 swaps), swap ECO, rerouting ECO with clock edit, GDS
     - +15.0 (ECO's estimate)
     - 0
     - +7.2 (FF, estimate)
     - 
     - 0 markers
     - tile pins 303.8 to 319.0 ps (estimate)
   * - `cluster-signoff-2 <cluster_signoff.rst>`_
     - 02631c1
     - top, second whole sign-off run: FAIL, 25 passed
     - +15.2
     - 0
     - -4.9 (FF), 3 endpoints
     - 
     - 0 (396 of 1,980 windows)
     - 4,728.7 um2 of top cells
   * - `cluster-eco-4 <cluster_route.rst>`_
     - 4cbabd4
     - top, second ECO round on extracted parasitics: three leaves split at the widest gap, 12
       hold buffers, rerouting ECO, GDS
     - +16.3 (ECO's figure)
     - 0
     - +10.0 (FF, ECO's figure)
     - 
     - 0 markers
     - tile pins 314.6 to 333.7 ps, 19.0 ps apart on the first round's routed wires
   * - `cluster-signoff-3 <cluster_signoff.rst>`_
     - 4cbabd4
     - top, third whole sign-off run: FAIL, 28 passed; only the cell area on record failed
     - +16.7
     - 0
     - +0.7 (FF)
     - 
     - 0 (396 of 1,980 windows)
     - 4,741.2 um2 of top cells
   * - `cluster-signoff-4 <cluster_signoff.rst>`_
     - 4cbabd4 (record of 92a9da4)
     - top, fourth whole sign-off run: OPEN, 29 passed, lvs wells open ('tool:')
     - +16.7
     - 0
     - +0.7 (FF)
     - 
     - 0 (396 of 1,980 windows)
     - 4,741.2 um2 of top cells
   * - `cluster-eco-5 <cluster_route.rst>`_
     - 2e986a2
     - top, third ECO round: cells renamed before extraction, eight early clock branches made later
       (four flavour swaps, four buffers), 3 hold buffers, rerouting ECO, GDS
     - +7.2 (extracted after routing)
     - 0
     - +0.8 (FF, extracted after routing)
     - 
     - 0 markers
     - top registers 430.4 to 490.4 ps at SS (413.0 before)
   * - `cluster-signoff-5 <cluster_signoff.rst>`_
     - 2e986a2 (record of 70dbb48)
     - top, fifth whole sign-off run: OPEN, 29 passed, lvs wells open ('tool:'); report lost with
       the build folder before it was read in full
     - +7.2
     - 0
     - +0.8 (FF)
     - 
     - pass
     - 4,747.8 um2 of top cells
   * - `tile-rebuild-2 <tile_signoff.rst>`_
     - 70dbb48
     - tile rebuilt from an empty build folder on a new machine, to views
     - +5.28 (ECO's own timing)
     - 0
     - +2.99 (ECO's own timing)
     - 0
     - 0 markers
     - every stage figure as in tile-rebuild-1; 79 minutes
   * - `tile-signoff-6 <tile_signoff.rst>`_
     - 70dbb48
     - tile, whole sign-off run on the tile of tile-rebuild-2
     - +2.9
     - 0
     - +2.9 (FF)
     - 
     - pass
     - SIGNOFF PASS, 27 passed; 16 minutes with 4 jobs
   * - `cluster-grt-5 <cluster_clock.rst>`_
     - 70dbb48, stitching of 50ca8f1
     - top rebuilt from synthesis, scan chains through the top's flops at both ends, global route
     - +0.2 (repair's own timing)
     - 0
     - -7.6 (FF)
     - 0
     - 
     - 355 hold buffers (1,049 in cluster-grt-4)
   * - `cluster-route-4 <cluster_route.rst>`_
     - 70dbb48, stitching of 50ca8f1
     - top, detailed route of cluster-grt-5
     - 
     - 
     - 
     - 
     - 0 markers
     - 580.8 mm of wire, 48 minutes
   * - `cluster-eco-6 <cluster_route.rst>`_
     - 30889d6, 254024d
     - top, first ECO round with hold rounds, twice, once without them, and once without them
       but with every net of a touched cell routed again
     - -24.85 (merged view), +5.96 (repair's own, without the rounds)
     - 
     - +2.36 (merged view; the repair's own read +10.01)
     - 
     - DRT-1231 in pass 2 in the first three; 0 markers in the last (20,517 nets)
     - rounds two and three not run
   * - `cluster-eco-7 <cluster_route.rst>`_
     - 21e8f2d, 4fd786f
     - top, second and third ECO rounds; the third stopped with GRT-0703 in its setup repair
       until buffer removal was left out; first three rounds run again, GDS
     - -23.71 (merged view); -7.2 at sign-off
     - 
     - +3.15 (merged view); +3.1 at sign-off
     - 
     - 0 markers in both rounds (5,450 and 4,381 nets)
     - rounds one and two equal byte for byte when run again; 582.0 mm of wire
   * - `cluster-eco-8 <cluster_route.rst>`_
     - 8a1c82d
     - top, fourth ECO round: threshold swaps alone with 10 ps more setup and 2 ps more hold
       uncertainty, GDS
     - +12.4 (own extraction less the margin)
     - 
     - +0.5 (own extraction less the margin)
     - 
     - no routing
     - 7 swaps, 5 minutes with the final stage
   * - `cluster-signoff-6 <cluster_signoff.rst>`_
     - 4fd786f (record of 35af7ab)
     - top, record run of six checks on the third round's database
     - -7.2 (one endpoint)
     - -7.2
     - +3.1 (FF)
     - 
     - pass
     - 4,718.2 um2 of top cells
   * - `cluster-signoff-7 <cluster_signoff.rst>`_
     - 47858cf, database of 8a1c82d (record of 4dc4e08)
     - top, seventh whole sign-off run: OPEN, 29 passed, lvs wells open ('tool:'); the first whole
       run beside it failed equiv and rtl on tile 0's rewired scan inputs
     - +12.4
     - 0
     - +3.1 (FF)
     - 
     - pass
     - 4,718.2 um2 of top cells
   * - `cluster-eco-9 <cluster_route.rst>`_
     - 410af4b
     - top, first and fourth ECO rounds again with the parasitics read before the constraints
       (second and third rounds' inputs unchanged), GDS
     - +12.4 (own extraction less the margin)
     - 
     - +3.1 (own extraction less the margin)
     - 
     - 0 markers after the first round's reroute
     - first round byte-identical to make-signoff-1's; 5 swaps, two scan input buffers stay LVT;
       42 minutes with the final stage
   * - `cluster-signoff-8 <cluster_signoff.rst>`_
     - 975501c, database of 410af4b
     - top, eighth whole sign-off run: OPEN, 29 passed, lvs wells open ('tool:'), every figure as
       cluster-signoff-7
     - +12.4
     - 0
     - +3.1 (FF)
     - 
     - pass
     - 4,718.2 um2 of top cells
   * - `tile-rebuild-3 <tile_signoff.rst>`_
     - 944fda1
     - tile ECO again with clock nets kept out of the rule for wires over changed cells, final
       stage and views
     - +5.28 (ECO's own timing)
     - 0
     - +2.99 (ECO's own timing)
     - 0
     - 0 markers
     - 927 nets routed again (985 before), no clock wire changed; 18 minutes
   * - `tile-signoff-7 <tile_signoff.rst>`_
     - 06b4c4e
     - tile, whole sign-off run on the tile of tile-rebuild-3
     - +3.6
     - 0
     - +3.7 (FF)
     - 
     - pass
     - SIGNOFF PASS, 27 passed; 16 minutes with 4 jobs
   * - `tile-rebuild-4 <tile_signoff.rst>`_
     - 31d2afd
     - tile from an empty build folder, synthesis to views
     - +5.28 (ECO's own timing)
     - 0
     - +2.99 (ECO's own timing)
     - 0
     - 0 markers
     - every ECO figure of tile-rebuild-3; 73 minutes to final, 3 for views
   * - `tile-signoff-8 <tile_signoff.rst>`_
     - 31d2afd
     - tile, whole sign-off run on the tile of tile-rebuild-4
     - +3.6
     - 0
     - +3.7 (FF)
     - 
     - pass
     - SIGNOFF PASS, 27 passed, every figure of tile-signoff-7; mutants 28 of 30
   * - `cluster-eco-10 <cluster_route.rst>`_
     - 31d2afd, 4a72cf2
     - top from an empty build folder on the views of tile-rebuild-4, to the second ECO round
     - 
     - 
     - -1.36 (first round's own timing)
     - 0
     - second round stopped with DRT-1231
     - with clock wires kept and with them routed again alike; flow taken back at b2dee7b
   * - `tile-rebuild-5 <tile_signoff.rst>`_
     - b9b4f96
     - tile's ECO, final stage and views again in a kept build folder, on the flow of b2dee7b
     - +5.28 (ECO's own timing)
     - 0
     - +2.99 (ECO's own timing)
     - 0
     - 0 markers
     - every ECO figure of tile-rebuild-2; 17 minutes to final, 4 for views
   * - `tile-signoff-9 <tile_signoff.rst>`_
     - b9b4f96
     - tile, whole sign-off run on the tile of tile-rebuild-5
     - +2.9
     - 0
     - +2.9 (FF)
     - 
     - pass
     - SIGNOFF PASS, 27 passed, every figure of tile-signoff-6; 19 minutes with 4 jobs
   * - `cluster-rebuild-1 <cluster_route.rst>`_
     - b9b4f96
     - top from synthesis to the final stage on the views of tile-rebuild-5
     - +2.4 (fourth round's own timing, less its margin +12.4)
     - 0
     - +1.1 (fourth round's own timing)
     - 0
     - 0 markers in every ECO round
     - every figure of cluster-grt-5, cluster-route-4 and cluster-eco-6 to -9; 3 h 18 min
   * - `drt-access-1 <cluster_route.rst>`_
     - outside the repository
     - probe of cluster-eco-10's DRT-1231 stops and a trial of its second round
     - 
     - 
     - -2.93 (round's own timing)
     - 
     - 0 markers with 846 grid-contact nets routed again
     - cause: kept wire meets the pin on a grid line that is a third-pass worker edge
   * - `cluster-signoff-9 <cluster_signoff.rst>`_
     - b9b4f96, database of cluster-rebuild-1
     - top, ninth whole sign-off run: OPEN, 29 passed, lvs wells open ('tool:'), every figure as
       cluster-signoff-8
     - +12.4
     - 0
     - +3.1 (FF)
     - 
     - pass
     - 4,718.2 um2 of top cells; 46 minutes with 8 jobs
   * - `tile-rebuild-6 <tile_signoff.rst>`_
     - 91a4998
     - tile from an empty build folder, synthesis to views, ECO keeping clock wires
     - +5.28 (ECO's own timing)
     - 0
     - +2.99 (ECO's own timing)
     - 0
     - 0 markers
     - every ECO figure of tile-rebuild-4; 84 minutes to final, 4 for views
   * - `tile-signoff-10 <tile_signoff.rst>`_
     - 91a4998
     - tile, whole sign-off run on the tile of tile-rebuild-6
     - +3.6
     - 0
     - +3.7 (FF)
     - 
     - pass
     - SIGNOFF PASS, 27 passed, every figure of tile-signoff-8; 20 minutes with 4 jobs
   * - `cluster-rebuild-2 <cluster_route.rst>`_
     - 91a4998
     - top from an empty build folder on the views of tile-rebuild-6, with the grid-contact rule
     - +3.2 (fourth round's own timing, less its margin +13.2)
     - 0
     - -2.7 (fourth round's own timing, with its 2 ps margin)
     - 0
     - 0 markers in every ECO round
     - 167, 819 and 895 grid-contact nets routed again; 3 h 4 min
   * - `cluster-signoff-10 <cluster_signoff.rst>`_
     - 91a4998, database of cluster-rebuild-2
     - top, tenth whole sign-off run: FAIL, 27 passed, slack (hold) and ir failed, lvs wells open
       ('tool:')
     - +13.2
     - 0
     - -0.7 (FF)
     - 
     - pass
     - VSS drop 1.57%; 38 minutes with 12 jobs; flow taken back at 122ebd7
   * - `tile-rebuild-7 <tile_signoff.rst>`_
     - 1a9d496
     - tile from an empty build folder, synthesis to views, on the flow of 122ebd7
     - +5.28 (ECO's own timing, after repair)
     - 0
     - -10.05 (ECO's own timing, before repair)
     - 0
     - 0 markers
     - every ECO figure of tile-rebuild-5; 2 h 51 min to final on a slower machine, 6 for views
   * - `tile-signoff-11 <tile_signoff.rst>`_
     - 70205b1
     - tile, whole sign-off run on the tile of tile-rebuild-7, with the cluster bench of a48d041
     - +2.9
     - 0
     - +2.9 (FF)
     - 
     - pass
     - SIGNOFF PASS, 27 passed, timing and area of tile-signoff-9; 45 minutes with 3 jobs
   * - `tile-signoff-12 <tile_signoff.rst>`_
     - a1e128a
     - tile, whole sign-off run on the tile of tile-rebuild-7, with the cluster RTL of 3289113
       and its bench
     - +2.9
     - 0
     - +2.9 (FF)
     - 
     - pass
     - SIGNOFF PASS, 27 passed, every figure of tile-signoff-11; 44 minutes with 3 jobs
   * - `cluster-rebuild-3 <cluster_route.rst>`_
     - 70205b1
     - top from an empty build folder on the RTL of a48d041 and the views of tile-rebuild-7;
       placement to global route, then (405f4e3, 8f0c4a7) detailed route and ECO rounds
     - -41.8 (global route, tile 9's configuration inputs); +6.47 (first round's own timing)
     - -125.4 (global route)
     - -7.3 (FF, global route); -2.07 (first round's own timing)
     - 0
     - detailed route and first round 0 markers; second round stopped with DRT-1231 without
       the grid-contact rule; with it (8f0c4a7) the second round routed 5,568 nets to 0 markers; third round
       stopped and the build not taken further after the RTL change of 3289113
     - 416 hold buffers at global route; 659,924 um of wire
   * - `paths-grt-1 <cluster_route.rst>`_
     - 405f4e3, database of cluster-rebuild-3's global route
     - probe of the setup misses at tile 9: row stage 4's bus registers are clocked about 100 ps
       after the other row stages', their gate sharing column 8's gate net with the control band
     - -41.8
     - 
     - 
     - 
     - 
     - no change to the design or flow
   * - `cluster-rebuild-4 <cluster_route.rst>`_
     - 2b305e2; from the third round eb1f7eb, 4d8cb5d and 73f042e
     - top from synthesis in a kept build folder on the RTL of 3289113 and the views of
       tile-rebuild-7, the grid-contact rule in every ECO round; placement to global route,
       detailed route, four ECO rounds, the sink-slew stage and the final stage
     - +32.8 (placement); -10.4 (global route, tile 9's configuration input, the cause of
       paths-grt-1); +5.4 (fourth round's own timing with its 10 ps margin)
     - -10.4 (global route)
     - +2.0 (FF, global route); +1.8 (fourth round, FF, with its 2 ps margin, after two
       capture-side swaps)
     - 0
     - 0 markers in the detailed route (105.9 minutes), in the first three rounds (22,727,
       8,142 and 3,860 nets) and in the sink-slew stage (1,075 nets, one SRAM address
       register moved off its SRAM's leaf)
     - 545 hold buffers at global route; 577.8 mm of wire after the sink-slew stage
   * - `cluster-signoff-11 <cluster_signoff.rst>`_
     - 4d8cb5d, database of cluster-rebuild-4 before the sink-slew stage
     - top, whole sign-off run: FAIL, 27 passed, clocks (one clock pin at 61.86 ps at TT) and
       record (excepted endpoints 692 against 684) failed, lvs wells open ('tool:')
     - +15.4
     - 0
     - +3.8 (FF)
     - 
     - pass
     - IR 1.12% (VDD), 1.04% (VSS); 80 minutes with 12 jobs
   * - `cluster-signoff-12 <cluster_signoff.rst>`_
     - 73f042e, database of cluster-rebuild-4
     - top, whole sign-off run with ``--record``: OPEN, 28 passed, lvs wells open ('tool:')
     - +15.4
     - 0
     - +3.8 (FF)
     - 
     - pass
     - clock slew 50.3 ps at TT; IR 1.12% (VDD), 1.04% (VSS); 75 minutes with 12 jobs

Function runs of the sign-off command (``--only``) have a table of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
   * - `function-1 <function.rst>`_
     - bf47dbc
     - cluster: lock, design, bench, mutants
     - PARTIAL, all four passed; 11 bench runs pass; mutants 28 of 30 and 19
       of 20 caught; sweep 156 cycles
   * - `function-2 <function.rst>`_
     - f24e20c
     - both levels: design, bench, coverage, mutants
     - PARTIAL, all passed; mutants 29 of 30 and 19 of 20 (cluster), 28 of
       30 and 20 of 20 (tile)
   * - `function-3 <function.rst>`_
     - 70dbb48
     - tile: mutants, on a new machine
     - PARTIAL, mutants passed; 90.0% of all and 95.0% of control mutants by the design's own
       bench; survivor 5 is the accumulate stage's gate, not the generator's
   * - `function-4 <function.rst>`_
     - a48d041
     - cluster: lock, design, bench, coverage, mutants, after the host interface mend
     - PARTIAL, all passed; 16 bench items with the new run ``host_reset_phase``, each new test
       failing on f24e20c; mutants 29 of 30 and 19 of 20; lines 99.0%, branches 98.7%
   * - `function-5 <function.rst>`_
     - a1e128a
     - cluster: lock, design, bench, coverage, mutants, after the mend of the held status word
     - PARTIAL, all passed; the new part ``held`` of ``host_reset_phase`` fails on e7ae25e;
       mutants 29 of 30 and 19 of 20; lines 99.0%, branches 98.7%
   * - `hierarchy-1 <hierarchy_timing.rst>`_
     - 11f7715
     - project scripts: flat, boundary, clocks, SLVT, on stand-in inputs
     - estimates only; SLVT 1.41% passes, boundary differs by up to 175 ps
   * - `tile-checks-1 <tile_signoff.rst>`_
     - 0f7c294
     - project scripts on the final tile: pin check, SLVT share, scan shift, view check at SS and FF
     - all pass: 256 halo pin pairs, SLVT 1.48%, 8 chains of 2,762 flops, views within 0.5 ps
   * - `hierarchy-2 <hierarchy_timing.rst>`_
     - 0f7c294
     - flat, boundary, clocks on the signed tile and a stand-in top (cluster-cts-4, estimates)
     - all fail as estimates: flat setup -116.0 ps (scan paths), flat hold -37.5 ps at FF inside a
       level, boundary up to 71.7 ps, flat skew 150.6 ps
   * - `cluster-ir-1 <cluster_signoff.rst>`_
     - 253631b
     - cluster: ir, with the bump sources written again
     - PARTIAL, ir passed: 1.04% on VDD and 1.01% on VSS against 1.5%
   * - `cluster-checks-1 <cluster_signoff.rst>`_
     - b2a2559 (scripts of 253631b)
     - project scripts on tile-signoff-4 and cluster-signoff-1: flat timing, boundary, clocks, SLVT,
       pins, floorplan, tile cell in the top's GDS, four-state and scan simulations
     - flat SS setup -24.4 ps; boundary up to 51.4 ps (fail); tile pin spread 40.1 ps and flat skew
       101.6 ps (fail); SLVT, pins, floorplan, tile cell, four-state and tile scan pass
   * - `cluster-levels-1 <cluster_signoff.rst>`_
     - 14f1807
     - cluster: levels, after tile-signoff-4 had ended
     - PARTIAL, levels passed
   * - `hierarchy-3 <hierarchy_timing.rst>`_
     - 7df0abb (run folder of cluster-signoff-2)
     - boundary comparison by path search on the rebuilt routed top
     - fail: 16 of 51,136 slacks over 30 ps, worst 32.6 ps, all tile 0 scan inputs from the ports
   * - `cluster-checks-2 <cluster_signoff.rst>`_
     - e9d177f (run folder of cluster-signoff-2)
     - flat timing at SS and FF on the rebuilt top (unfinished run of the scripts)
     - SS setup -13.9 ps (tile 0's scan input 1 from its port), hold +24.8 ps; FF setup +244.5 ps,
       hold -4.9 ps inside the top
   * - `hierarchy-4 <hierarchy_timing.rst>`_
     - 99753da (run folder of cluster-signoff-2)
     - boundary comparison with one reference register for both sessions; then on a view with one
       arc 60 ps slower
     - pass: 51,136 slacks within 4.6 ps; the bad view fails with 60 slacks over 30 ps, worst 63.1 ps
   * - `cluster-checks-3 <cluster_signoff.rst>`_
     - 99753da, 8cc4b90 (run folders of cluster-signoff-3 and tile-signoff-5)
     - project scripts on the second ECO round's database: flat timing, boundary, clocks, SLVT,
       pins, floorplan, tile cell in the top's GDS, four-state and scan simulations
     - flat SS setup -13.5 ps (tile 0's scan inputs from the ports) and flat skew at SS 108.2 ps
       fail; boundary within 4.6 ps, tile pins 15.9 ps apart, SLVT, pins, floorplan, tile cell,
       four-state and both scan simulations pass
   * - `cluster-checks-4 <cluster_signoff.rst>`_
     - 2e986a2 (run folders of cluster-signoff-5's record run and tile-signoff-5)
     - project scripts on the third ECO round's database (unfinished: cut off after the boundary
       comparison)
     - flat SS setup -15.3 ps (tile 0's scan input 1 from its port) fails, hold +15.1 ps; FF setup
       +247.7 ps, hold +0.8 ps; boundary within 4.6 ps; clock report and the rest not run to the end
   * - `cluster-checks-5 <cluster_signoff.rst>`_
     - 8a1c82d (run folders of cluster-signoff-7's record run and tile-signoff-6)
     - project scripts on the fourth ECO round's database: flat timing, boundary, clocks, SLVT,
       pins, floorplan, tile cell in the top's GDS, four-state and scan simulations
     - all 12 pass in 62 minutes: flat SS setup +9.4 ps, hold +20.2 ps; FF hold +3.1 ps; boundary
       within 4.3 ps; flat skew 86.3 ps and insertion 515.3 ps at SS; tile pins 14.3 ps apart
   * - `cluster-checks-6 <cluster_signoff.rst>`_
     - 975501c (run folders of cluster-signoff-8 and tile-signoff-6)
     - project scripts on the database of cluster-eco-9, as in cluster-checks-5
     - all 12 pass in 50 minutes with every figure of cluster-checks-5
   * - `cluster-checks-7 <cluster_signoff.rst>`_
     - b9b4f96 (run folders of cluster-signoff-9 and tile-signoff-9)
     - project scripts on the database of cluster-rebuild-1
     - all 12 pass in 70.5 minutes beside the sign-off run, with every figure of cluster-checks-6
   * - `cluster-checks-8 <cluster_signoff.rst>`_
     - 73f042e (run folders of cluster-signoff-12 and tile-signoff-12)
     - project scripts on the database of cluster-rebuild-4
     - all 12 pass in 108.7 minutes beside the sign-off run: flat SS setup +12.5 ps, hold +18.6 ps; FF hold
       +3.8 ps; boundary within 5.3 ps; flat skew 97.6 ps and insertion 526.8 ps at SS; tile
       pins 15.6 ps apart
   * - `hold-reference-1 <cluster_route.rst>`_
     - 2724211 (run folder of cluster-signoff-7)
     - OpenSTA on the signed-off top in function mode, at FF and at SS and FF together, with the
       constraints read before or after the parasitics
     - sign-off's +3.09 ps comes back only with the parasitics read first; read before them, the
       port budgets come from another register and a scan input reads +0.45 ps (two corners) or
       -1.85 ps (FF) where sign-off reads +22.54 ps
   * - `trunk-layers-1 <cluster_route.rst>`_
     - 2fc6d63 (tree database of cluster-grt-5)
     - the top's global route again, with its 30 overflow iterations and with none
     - the trunk nets' guides lie on M6 alone after the first pass (6,048 overflows left) and
       partly on M4 after the iterations (232 um of ``clk_trunk_0_7_2_net``, no overflow)
   * - `eco-hold-3 <tile_signoff.rst>`_
     - 1b1a5b2 (signed-off tile, run folder of tile-signoff-6)
     - OpenSTA on the tile's ECO views, rerun to its hold repair, and on the routed tile
     - sign-off's worst hold endpoint read +5.40 ps before the route and +2.91 ps after it; its
       leaf clock net, routed again for lying over changed cells, reached the flop 1.7 ps later
   * - `eco-hold-4 <tile_signoff.rst>`_
     - ba56bbf (routed database of the signed-off tile)
     - the tile's ECO again with clock nets left out of the rerouting rule for wires over changed
       cells; OpenSTA at FF and SS on its extraction
     - no marker, no clock wire changed; hold +3.67 ps (a halo output), the halo input +5.70 ps,
       setup +3.65 ps; not signed off, flow unchanged
   * - `make-signoff-1 <make_signoff.rst>`_
     - 2724211 (begun at 82f069c and 4fd786f)
     - ``make signoff`` from a clean clone and an empty build folder: both levels to GDS, both
       sign-off runs, the 12 project scripts
     - 378 minutes of stages; every database equal to the signed-off one; tile SIGNOFF PASS, top
       OPEN on the wells item alone, setup +12.4 ps, hold +3.1 ps; all 12 scripts pass
