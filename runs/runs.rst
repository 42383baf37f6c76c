Runs
====

Every figure below was read from the flow's reports, at the SS corner (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV and the specification's uncertainty of 28 ps setup and 8 ps hold. Placement figures use parasitics estimated from placement, and full pass 1 gives the stage at which each figure was read. DRC is the detailed router's count; sign-off runs are in signoff.rst. The SRAM macros have a typical view only, so every path through them is an estimate with a 10% derate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - placement 1
     - ``dse_lane``
     - placement
     - -77.4
     - -84,036
     - not run
     - not run
     - not run
     - 7,300
     - 52.0% floorplan
   * - placement 1
     - ``dse_filter``
     - placement
     - -273.7
     - -375,465
     - not run
     - not run
     - not run
     - 3,070
     - 53.9% floorplan
   * - placement 1
     - ``dse_top``
     - placement
     - -231.7
     - -500
     - not run
     - not run
     - not run
     - 3,604 own
     - 85.9% with partitions
   * - placement 2
     - ``dse_lane``
     - placement
     - +11.9
     - 0
     - not run
     - not run
     - not run
     - 6,963
     - 52.0% floorplan, 55% placed
   * - placement 2
     - ``dse_filter``
     - placement
     - +27.8
     - 0
     - not run
     - not run
     - not run
     - 2,944
     - 54.0% floorplan, 57% placed
   * - placement 2
     - ``dse_top``
     - placement
     - +13.5
     - 0
     - not run
     - not run
     - not run
     - 3,600 own
     - 85.8% with partitions
   * - full pass 1
     - ``dse_filter``
     - routed, ECO, GDS
     - +14.8 global route, -52.5 extracted before the ECO, -86.3 at sign-off
     - -190.5 extracted before the ECO
     - +19.1 global route, +10.0 at sign-off
     - 0
     - 0 after the ECO; sign-off drc passed
     - 3,758
     - 54.0% floorplan
   * - full pass 1
     - ``dse_lane``
     - stopped in detailed routing
     - -14.5 after the tree, -149.4 global route
     - -9,532 global route
     - +4.8 after the tree, -18.2 global route
     - 0
     - not routed
     - not read
     - 52.0% floorplan
   * - full pass 1
     - ``dse_top``
     - clock tree, against the lane's post-tree views; global routing stopped unfinished
     - -33.9 after the tree
     - -239.8 after the tree
     - -171.5 before repair, -9.0 after 7,315 buffers
     - not read
     - not routed
     - not read
     - not read
   * - full pass 2
     - ``dse_lane``
     - routed, ECO, GDS, sign-off
     - +8.3 after the tree, +7.2 global route, -37.2 extracted before the ECO, -8.7 final, -14.2 at sign-off
     - -779.1 extracted before the ECO, -30.8 final
     - +7.9 after the tree, +5.2 global route, -0.5 final, -1.2 at sign-off
     - 0
     - 0 after the ECO; sign-off drc passed
     - 8,304
     - 52.0% floorplan, 60% final
   * - full pass 2
     - ``dse_filter``
     - detailed routing, still running when recorded
     - +17.7 after the tree
     - 0 after the tree
     - +8.1 after the tree
     - not read
     - not finished
     - not read
     - 54.0% floorplan
   * - full pass 2
     - ``dse_top``
     - clock tree against full pass 1 views; global route trials
     - +9.7 after the tree
     - 0 after the tree
     - +4.8 after 3,006 buffers
     - 4,878 in the best trial (ten congestion iterations)
     - not routed
     - not read
     - not read
   * - full pass 3
     - ``dse_filter``
     - detailed routing, stopped at 10 violations
     - +16.7 after the tree, +13.3 global route
     - 0
     - +8.2 after the tree, +6.2 global route
     - 0
     - 10 on M3 after 43 iterations
     - not read
     - 54.0% floorplan
   * - full pass 3
     - ``dse_top``
     - routed, ECO, GDS, partial sign-off, flat timing
     - +8.3 after the tree, -121.8 global route, -158.3 extracted before the ECO, -221.7 final, -247.6 at sign-off, -498.2 flat
     - -4,547.5 final
     - +7.0 after the tree, -181.1 global route, -177.6 final and at sign-off (no hold repair)
     - 0
     - 0 after routing, 2 after the ECO
     - 5,036 own
     - not read
   * - full pass 4
     - ``dse_lane``
     - ECO again on full pass 3's routed database; second round stopped
     - -189.9 extracted after the ECO, -23.5 on the second round's estimate
     - not read
     - -12.1 extracted after the ECO (361 hold buffers)
     - not read
     - 0 after the ECO, 5 in the second round when stopped
     - not read
     - not read
   * - full pass 4
     - ``dse_filter``
     - detailed routing with 12% of M3 kept, still running when recorded
     - as full pass 3
     - as full pass 3
     - as full pass 3
     - 0
     - 24 after 47 iterations, mostly M3
     - not read
     - 54.0% floorplan
   * - full pass 4
     - ``dse_top``
     - tree by side of the filter, routed, ECO, GDS, sign-off without drc, flat timing
     - -6.7 after the tree, -70.5 global route, -82.4 extracted before the ECO, -63.8 final and at sign-off, -131.7 flat
     - -232.4 final
     - +5.6 after the tree (2,772 buffers), -2.5 global route, +7.3 final and at sign-off, +6.3 flat at SS, -0.4 flat at FF
     - 0
     - 0 after routing, 6 after the ECO
     - 5,247 own
     - not read
   * - full pass 5
     - ``dse_filter``
     - detailed routing after placement by congestion at density 0.60, stopped at 902 violations
     - +17.6 after the tree, +16.0 global route
     - 0
     - +5.5 after the tree, +3.7 global route
     - 0
     - 902 after 9 iterations; a rerun of full pass 4's routing located the markers at the lower row buffers' read-data face
     - not read
     - 54.0% floorplan
   * - full pass 5
     - ``dse_top``
     - reset copies, nets beyond the filter from the strip, grid via arrays; routed, ECO, GDS, sign-off, drc, flat timing
     - +43.5 placement, +2.0 after the tree, +9.5 global route, -65.7 extracted before the ECO, -60.5 final and at sign-off, -79.0 flat
     - -428.3 final
     - +7.3 after the tree (2,697 buffers), +9.9 global route, +3.3 final, passes at sign-off, -7.7 flat at SS, -6.9 flat at FF
     - 0
     - 0 after routing and after the ECO; sign-off drc passes
     - 5,206 own
     - 80.4% with partitions
   * - full pass 5, second top run
     - ``dse_top``
     - rows cut beyond the halos, ``scan_en`` repaired at global route, 75 ps setup margin there; routed, ECO, GDS, partial sign-off, flat timing
     - +15.3 placement, -6.1 after the tree, -107.2 global route, -85.3 extracted before the ECO, -64.2 final and at sign-off, -180.9 flat
     - -258.1 final
     - +7.4 after the tree (1,903 buffers), -3.5 global route, +6.9 final, passes at sign-off, +11.0 flat at SS, -0.4 flat at FF
     - 0
     - 0 after routing and after the ECO; drc not run
     - not read
     - not read
   * - full pass 6
     - ``dse_lane``
     - built from synthesis; the first build (decoded read pointer) stopped at global route, the second (read select copies) killed for memory in detailed routing and started again
     - first build -254.0 global route; second +2.1 after the tree, -50.7 global route
     - first -19,619.8, second -301.8 global route
     - second +8.3 after the tree (1,142 buffers), -17.3 global route
     - 0
     - second: 70 after 17 iterations, 118 in the 19th when killed
     - not read
     - 52.0% floorplan
   * - full pass 6
     - ``dse_filter``
     - lower row buffers flipped: detailed routing stopped; lane 0's buffer one height lower: detailed routing stopped after 51 iterations
     - flipped +13.5 global route; staggered +16.2 after the tree, +10.2 global route
     - 0
     - staggered +6.2 after the tree (3,103 buffers), +5.1 global route
     - flipped 4 with 12% of M3 kept, 0 with 5%; staggered 0
     - flipped 2,929 after 6 iterations; staggered 4 from the 41st to the 51st iteration (full pass 4: 24 after 47)
     - not read
     - 54.0% floorplan
   * - full pass 6
     - ``dse_top``
     - link word select copies, 4 um M9 with M8 over the partitions, two ECO rounds; routed, ECO, GDS, sign-off, drc, flat timing
     - +39.0 placement, +12.1 after the tree, +51.1 global route, -16.4 extracted before the first ECO round, -1.5 before the second, +1.2 final, passes at sign-off, -28.1 flat
     - 0 final, -903.4 flat
     - +8.5 after the tree (2,736 buffers), +5.7 global route, +3.5 final, passes at sign-off, -1.7 flat at SS, -6.8 flat at FF
     - 0
     - 0 after routing, 1 after the first ECO round, 2 after the second (sign-off routing fails on both)
     - 5,303 own
     - 80.5% with partitions
   * - full pass 7
     - ``dse_lane``
     - full pass 6's build routed from its global route, the first of two ECO rounds (``ECO_ROUNDS=1`` given to make), GDS, views, sign-off
     - +2.1 after the tree, -50.7 global route, -56.0 extracted, -72.0 final, -77.4 at sign-off
     - -301.8 global route, -529.8 extracted, -1,730.6 final, -1.93 ns at sign-off
     - +8.3 after the tree, -17.3 global route, -25.4 extracted, +6.8 final, +6.2 at sign-off
     - 0
     - 0 after routing (36 iterations) and after the ECO round
     - 8,715
     - 61.5% (sign-off)
   * - full pass 7
     - ``dse_filter``
     - full pass 6's staggered build routed (stopped after 45 iterations), one ECO round, GDS, views, sign-off
     - +16.2 after the tree, +10.2 global route, -72.4 extracted, -84.1 final, -104.1 at sign-off
     - -1,693.8 extracted, -6,451.7 final, -10.3 ns at sign-off
     - +6.2 after the tree, +5.1 global route, -6.0 extracted, +6.3 final, +5.8 at sign-off
     - 0
     - 4 after routing, 3 after the ECO round (sign-off routing fails on the 3)
     - 3,764
     - 64.8% (sign-off)
   * - full pass 7
     - ``dse_top``
     - from synthesis, M8 in every gap, clock reach buffers, against the lane's full pass 2 and the filter's full pass 1 views; routed, two ECO rounds, GDS, sign-off
     - +20.5 placement, +9.9 after the tree, +18.5 global route, -23.0 extracted before the first ECO round, -6.2 before the second, -8.0 final, -8.0 at sign-off
     - -8.0 final
     - +7.5 after the tree (2,408 buffers), +8.7 global route, +5.1 final, -1.4 at sign-off (FF)
     - 0
     - 1 after routing, 0 after the first ECO round, 1 after the second (sign-off routing fails on it)
     - 5,320 own
     - 80.5% with partitions
   * - full pass 8
     - ``dse_filter``
     - from synthesis with the reset registered at the pin; routed (21 iterations), one ECO round with slew splits, threshold swap (67 cells), GDS, views, SIGNOFF PASS
     - +14.2 after the tree, +10.1 global route, -45.9 extracted, +4.2 final before the swap, +19.8 after, +15.5 at sign-off
     - -703.6 extracted, 0 final
     - +5.5 after the tree, +4.8 global route, +0.4 extracted, +8.0 final, +5.0 at sign-off (FF)
     - 0
     - 0 after routing and after the ECO round
     - 3,764
     - 64.8% (sign-off)
   * - full pass 8
     - ``dse_lane``
     - from full pass 7's placement with 30 um clock leaves and scan flops sized after the tree; detailed routing stopped at its 21st iteration (221 violations)
     - +9.5 after the tree, -44.0 global route
     - -367.7 global route
     - +8.2 after the tree (1,049 buffers), -3.2 global route
     - 0
     - 221 when stopped
     - not routed
     - not routed
   * - full pass 8
     - ``dse_lane`` (trial)
     - full pass 7's lane given a second ECO round with this pass's ECO stage; reroute stopped at its 43rd iteration (4 violations)
     - -72.0 extracted, +28.2 on the round's estimate
     - -1,730.6 extracted
     - +6.8 extracted
     - 0
     - 4 when stopped
     - not finished
     - not finished
   * - full pass 9
     - ``dse_filter``
     - from full pass 8's extraction: one ECO round rerouting only touched nets (0 violations after 12 iterations, 16.5 min), two clock leaves split, threshold swap (67 cells), GDS, views, SIGNOFF PASS
     - -45.9 extracted, +2.5 after the swap, +8.3 final, +2.0 at sign-off
     - -703.6 extracted, 0 final
     - +0.4 extracted, +3.8 final, +3.5 at sign-off (FF)
     - 0
     - 0 after routing and after the ECO round
     - 3,765
     - 64.8% (sign-off)
   * - full pass 9
     - ``dse_lane``
     - from full pass 7's extraction: one ECO round rerouting only touched nets (0 violations after 20 iterations, 39 min), four clock leaves and four slow nets split, threshold swap (140 cells in 12 passes), GDS, views, SIGNOFF OPEN; a second ECO round stopped at 4,378 violations after 12 iterations
     - -56.0 extracted, -16.0 after the ECO round, -0.6 after the swap, -0.5 final, -0.6 at sign-off
     - -529.8 extracted, -66.9 after the ECO round, -0.5 final
     - -25.4 extracted, +6.4 after the ECO round, +6.4 final, +4.2 at sign-off
     - 0
     - 0 after the ECO round
     - 8,719
     - 61.5% (sign-off)
   * - full pass 10
     - ``dse_top``
     - from the power grid stage against full pass 9's views, M8 stripes reaching the bump straps beside the partitions: routed with 3 markers (52 iterations, 84 min); first ECO round stood at 2 violations from its 33rd to its 52nd iteration and the build was stopped
     - -1.7 at global route, +16.9 extracted
     - -1.7 at global route
     - -25.5 at global route, -19.2 extracted
     - 0
     - 3 after routing (M6 shorts inside the filter's edges)
     - not read
     - not read
   * - full pass 10
     - ``dse_lane``
     - from full pass 9's extraction: first ECO round with the router restarted in a new process after DRT-1231 (0 violations after 33 iterations, 52 min); second round with port trim (4 delay buffers removed) stood at 2 violations from its 28th iteration and was stopped in its 51st; run again with 40 iterations
     - -56.0 extracted, -14.3 after the first round
     - -529.8 extracted, -68.2 after the first round
     - -25.4 extracted, +5.0 after the first round
     - 0
     - 0 after the first round, 2 in the second
     - not read
     - not read
   * - full pass 11
     - ``dse_filter``
     - from synthesis on an empty build folder (new machine): routed to 0 violations (38 min), one ECO round (0 after 12 iterations, 24.5 min), threshold swap (67 cells; no slew miss for the new slew passes), GDS, views; sign-off not yet run
     - +10.1 at global route, -45.9 extracted, +2.5 after the swap, +8.3 final
     - 0 at global route, -703.6 extracted, 0 final
     - +4.8 at global route, +0.4 extracted, +3.8 final
     - 0
     - 0 after routing and after the ECO round
     - not read
     - 65% (final stage)
   * - full pass 11
     - ``dse_lane``
     - from synthesis on an empty build folder: detailed routing at 7 violations from about its 28th iteration to its 48th, still running when this was written (cap 64)
     - +2.1 after the tree, -60.6 at global route
     - -419.8 at global route
     - +8.3 after the tree, +4.7 at global route
     - 0
     - 7 during routing
     - not read
     - not read
   * - full pass 11
     - ``dse_lane`` (second session)
     - route stage again from the same global route, cap 40: 7 violations after 40 iterations (103 min); ECO round with the port trim (5 delay buffers out, 2 in) at 282 violations after 20 iterations on one core, stopped; run again with flavour swaps kept in place: 5 violations after 40 iterations of its fifth attempt; the machine was replaced during the routing repair stage, which did not finish
     - -60.6 at global route
     - -419.8 at global route
     - +4.7 at global route
     - 0
     - 7 after routing, 5 after the ECO round
     - not read
     - not read
   * - full pass 11
     - ``dse_filter`` (second to fourth builds)
     - global route run again by a stamp mistake; route (0 violations, 23 min), ECO round, swap, GDS, views and SIGNOFF PASS with the first build's figures; third build, ECO round with flavour swaps kept in place: +2.8 final, SIGNOFF FAIL at -5.5 ps setup; fourth build, ECO round without the rule again: the second build's figures
     - +8.3 final
     - 0 final
     - +3.8 final
     - 0
     - 0 after routing and after the ECO round
     - not read
     - 65% (final stage)
   * - full pass 11
     - ``dse_top`` (trial, M7 bands)
     - the trial's repaired database routed globally again with M7 closed 1.2 um inside the partitions' west and east edges: detailed routing to 0 violations (25 iterations, 28 min); first ECO round 3 markers at the filter's east edge, second round 0
     - -62.8 extracted before the first round, -41.5 before the second, -33.0 after it
     - not read
     - -18.1 extracted before the first round, -11.8 before the second, met after it
     - 3 gcells at the filter's west edge
     - 0 after routing, 3 after the first ECO round, 0 after the second
     - not read
     - not read
   * - full pass 11
     - ``dse_top`` (trial)
     - against the lane's global-route views: global route stopped on GRT-0116 (3 gcells over by one at the filter's west pins); with overflow allowed at partition edges, global route (75 min) and detailed routing with 0.1 um keep-out strips, at 47 violations after 54 iterations when this was written
     - +5.9 at global route
     - 0 at global route
     - -8.1 at global route
     - 3 gcells at the filter's west edge
     - 47 during routing
     - not read
     - not read
   * - full pass 12
     - ``dse_filter``
     - from synthesis on an empty build folder (machine replaced): route (0 violations, 36 min), ECO round without the flavour rule, swap, GDS, views, SIGNOFF PASS with full pass 9's figures
     - +8.3 final
     - 0 final
     - +3.8 final
     - 0
     - 0
     - not read
     - 65% final
   * - full pass 12
     - ``dse_lane``
     - from synthesis: route to 0 violations (20th iteration, 145 min); ECO round with port trim and flavour rule, 1 short after 40 iterations (64 min); routing repair stage left it after its first round; signed off on a copy without that stage (SIGNOFF FAIL)
     - -50.7 at global route, -56.0 extracted, -38.4 final (copy)
     - -301.8 at global route, -529.8 extracted
     - -17.3 at global route, -25.4 extracted
     - 0
     - 0 after routing, 1 after the ECO round
     - not read
     - 61% final (copy)
   * - full pass 12
     - ``dse_top`` (trial)
     - against the partitions' global-route views: global route (25 min), route (44 min, 1 marker at the filter's east edge), two ECO rounds (1 marker each), repair stage (2 rounds, marker left); second round run again without clock splits below 70 ps
     - +3.9 at global route, +31.9 final, -18.1 final (second version)
     - 0 at global route
     - +8.7 at global route, -14.9 final, +2.6 final (second version)
     - 0
     - 1
     - not read
     - not read
   * - full pass 13
     - ``dse_filter``
     - from synthesis on an empty build folder (machine replaced), RTL unchanged: route (0 violations, 32 min), ECO round, swap, GDS, views; SIGNOFF PASS
     - +10.1 at global route, +8.3 final
     - 0 final
     - +4.8 at global route, +3.8 final
     - 0
     - 0
     - 3,765 (sign-off)
     - 65% (sign-off)
   * - full pass 13
     - ``dse_lane``
     - from synthesis with the four-entry command queue: route to 0 violations (46 min), ECO round (42 min, 0 violations, one net left without wires), routing repair stage with named guides, swap, GDS, views; sign-off fails only on setup
     - +9.1 at global route, -14.2 extracted, +2.4 final, -8.5 sign-off
     - 0 at global route, -28.2 sign-off
     - +5.2 at global route, -1.9 extracted, +6.2 final, +7.5 sign-off
     - 0
     - 0
     - 8,895 (sign-off)
     - 61% (sign-off)
   * - full pass 13
     - ``dse_top``
     - against the partitions' final views, with four-beat data buffers and ten clk chains: placement, clock tree; stopped before global route
     - +33.8 at placement, -3.2 after the tree
     - 0 at placement, -14.3 after the tree
     - +7.1 after the tree
     - not run
     - not run
     - not read
     - 80% with partitions at placement
   * - full pass 15
     - ``dse_filter``
     - from synthesis: route (0 violations, 28 min), two ECO rounds timed with the clock port's driver, swap, views; then one round without the driver from the same routed database; SIGNOFF PASS
     - +10.1 at global route, -32.6 at the swap stage (two rounds), +8.3 final and +2.0 sign-off (one round)
     - 0 final
     - +4.8 at global route, -6.1 final (two rounds), +3.8 final, +3.5 sign-off (one round)
     - 0
     - 0
     - 3,765 (sign-off)
     - 65% (sign-off)
   * - full pass 15
     - ``dse_lane``
     - from synthesis: route (0 violations, 31 min), two ECO rounds timed with the clock port's driver (0 violations each), swap, views; SIGNOFF OPEN on setup alone
     - +9.1 at global route, -12.6 at the swap stage, -1.0 sign-off
     - 0 at global route, -1.0 sign-off
     - +5.2 at global route, +9.6 final, +8.2 sign-off
     - 0
     - 0
     - 8,916 (sign-off)
     - 61% (sign-off)
   * - full pass 15
     - ``dse_top``
     - from synthesis against full pass 15's final views: route (4 markers at the filter's east edge), first ECO round (5 markers); second round stopped, for the lane of full pass 16
     - +16.0 at placement, +24.3 at global route, +2.4 after the first round
     - 0 at global route
     - +4.8 at global route, +0.5 after the first round
     - 0
     - 5
     - not read
     - 80% with partitions at placement
   * - full pass 16
     - ``dse_lane``
     - from synthesis with the link register: route (0 violations, 30 min), one ECO round (the second stopped on RSZ-0074), swap, views; SIGNOFF PASS
     - +9.3 at global route, -5.2 after the round, +15.1 final, +15.1 sign-off
     - 0 final
     - +5.1 at global route, +9.2 final, +8.4 sign-off
     - 0
     - 0
     - 8,994 (sign-off)
     - 61.5% (sign-off)
   * - full pass 16
     - ``dse_top``
     - from synthesis against full pass 16's lane and full pass 15's filter: route (4 markers), two ECO rounds (7 markers at the edges of lane 0 and the filter), swap, final; signed off with slack and electrical passing, port skew and routing open
     - +39.3 at global route, +35.1 after the second round, +35.0 final, +35.0 sign-off
     - 0 final
     - -9.9 at global route, +2.0 after the second round, +9.6 final, +6.5 sign-off (FF)
     - 0
     - 7
     - not read
     - 82% with partitions (final)
   * - fix stage trial
     - ``dse_top``
     - the fix stage once on full pass 16's swap database: 55 V8 array pairs removed, 9 registers to earlier clocks, 17 boundary delay buffers, 7 edge nets routed again; 8 markers, the edge nets' drops inside lane 0's edge again; not in the build
     - +72.8 into a partition on estimates
     - not read
     - +30.6 from a partition on estimates
     - not read
     - 8
     - not read
     - not read
   * - fix stage, second run
     - ``dse_top``
     - strips, port registers' buffers beside their net's driver; first pass routed (14 markers at lane 0's east edge), its database to final in a scratch folder; second pass stopped; not in the build
     - +34.6 extracted, +34.6 sign-off (not recorded)
     - 0
     - +6.7 extracted, +6.5 sign-off (FF)
     - 0
     - 14
     - not read
     - not read
   * - fix stage, third run
     - ``dse_top``
     - as the second, with edge cells 3 um off; first pass routed to 0 markers, ``reg_addr[5]_reg`` 66.0 ps after the port-register mean on its extraction; second pass stopped; not in the build
     - +34.7 extracted
     - 0
     - -10.1 extracted (FF)
     - 0
     - 0
     - not read
     - not read
   * - fix stage, fourth run
     - ``dse_top``
     - the stage as committed, in the top's build: first pass (5 markers), extraction, second pass (3 delay buffers, 6 markers), final
     - +34.7 final
     - 0 final
     - -0.2 extracted after the first pass (FF), +6.4 final
     - 0
     - 6
     - not read
     - not read
   * - full pass 17
     - ``dse_lane``
     - from synthesis on an empty build folder (new machine), beside the filter: route (0 violations, 64 min), ECO round, swap, views; SIGNOFF PASS with full pass 16's figures
     - +15.1 final, +15.1 sign-off
     - 0 final
     - +9.2 final, +8.4 sign-off
     - 0
     - 0
     - 8,994 (sign-off)
     - not read
   * - full pass 17
     - ``dse_filter``
     - from synthesis on an empty build folder, beside the lane: route (0 violations, 60 min), ECO round, swap, views; SIGNOFF PASS with its recorded figures
     - +8.3 final, +2.0 sign-off
     - 0 final
     - +3.8 final, +3.5 sign-off
     - 0
     - 0
     - not read
     - not read
   * - full pass 17
     - ``dse_top``
     - from synthesis against this pass's lane and filter, with chain ends near the port registers' mean and 3 um of clearance along the partitions' sides; in progress (runs/routing.rst)
     - +24.9 at placement, +2.6 after the tree's repair, +65.4 at global route
     - 0 at global route
     - +7.8 after the tree's repair, +10.0 at global route
     - 0
     - not read
     - not read
     - 80% with partitions at placement
   * - full pass 18
     - ``dse_lane``
     - from synthesis on an empty build folder (new machine), beside the filter: route (0 violations, 64 min), ECO round (same repair as full pass 17, other routed wires), swap, views; SIGNOFF PASS
     - +10.2 final, +10.2 sign-off
     - 0 final
     - +9.2 final, +8.1 sign-off
     - 0
     - 0
     - 8,994 (sign-off)
     - not read
   * - full pass 18
     - ``dse_filter``
     - from synthesis on an empty build folder, beside the lane: route (0 violations, 56 min), ECO round, swap, views; SIGNOFF PASS with its recorded figures
     - +8.3 final, +2.0 sign-off
     - 0 final
     - +3.8 final, +3.5 sign-off
     - 0
     - 0
     - not read
     - not read
   * - full pass 18
     - ``dse_top``
     - from synthesis against this pass's lane and filter, with M7 strips along the partitions' sides in the detailed routers: route to 0 violations; first ECO round ended by the session's stop (runs/routing.rst)
     - +22.2 at placement, -8.5 after the tree's repair, +72.8 at global route, +27.0 extracted after the route
     - 0 at global route
     - +7.7 after the tree's repair, +9.1 at global route, -30.1 extracted after the route
     - 0
     - 0 after the route
     - not read
     - 80% with partitions at placement
   * - full pass 19
     - ``dse_lane``
     - from synthesis on an empty build folder (new machine), beside the filter: route (0 violations, 76 min), ECO round (full pass 18's repair), swap, views; SIGNOFF PASS with full pass 17's figures
     - +15.1 final, +15.1 sign-off
     - 0 final
     - +9.2 final, +8.4 sign-off
     - 0
     - 0
     - 8,994 (sign-off)
     - not read
   * - full pass 19
     - ``dse_filter``
     - from synthesis on an empty build folder, beside the lane: route (0 violations, 72 min), ECO round, swap, views; SIGNOFF PASS with its recorded figures
     - +8.3 final, +2.0 sign-off
     - 0 final
     - +3.8 final, +3.5 sign-off
     - 0
     - 0
     - not read
     - not read
   * - full pass 19
     - ``dse_top``
     - from synthesis against this pass's lane and filter with the flow at commit dd05ce8 to the swap stage, then the fix and flat swap stages of commit b07e415, fill and stream-out; SIGNOFF PASS, flat timing passes (runs/routing.rst, runs/signoff.rst)
     - +24.9 at placement, +69.5 at global route, +20.2 sign-off, +15.1 flat
     - 0
     - +2.1 sign-off at FF, +0.3 flat at FF
     - 0
     - 0
     - 6,696 (sign-off)
     - 82% with partitions at the final stage

Records: first synthesis and the term count (synthesis.rst), the two placements (placement.rst), the nineteen full passes through routing (routing.rst), the sign-off runs (signoff.rst). Report excerpts of placement 2 are in excerpts/ and the layout pictures in images/.
