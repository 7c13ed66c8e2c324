Runs
====

One line for each run that decided something. WNS and TNS are setup at SS,
hold is the worst hold slack at FF, and area is the standard-cell area.
Each run's record is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
   * - tile_place_01
     - f22cc2c
     - adt_tile
     - placement
     - +66.8
     - 0
     - -5.2 (ideal clocks)
     - not run
     - not run
     - 3,668
   * - top_place_01
     - 8b0bb21
     - adt_top
     - placement, global route
     - +48.6
     - 0
     - +38.3 (SS)
     - 65,360
     - not run
     - not read
   * - top_place_02
     - 793f39d
     - adt_top
     - placement, global route
     - +50.7
     - 0
     - +37.3 (SS)
     - 39,058
     - not run
     - 3,280
   * - tile_route_01
     - 296929d
     - adt_tile
     - GDS, SIGNOFF PASS
     - +0.9
     - 0
     - +7.5
     - 0
     - 0 router, stock DRC classes only
     - 4,058
   * - top_route_01 (round 3)
     - 845e5ad
     - adt_top
     - clock tree; global route stopped at iteration 5
     - -29.3 (placement parasitics)
     - not read
     - +7.3 (both corners)
     - about 54,000 at iteration 5
     - not run
     - not read
   * - top_route_01 (round 4)
     - 7d95a11, routed with the settings of the later commits
     - adt_top
     - clock tree; global route
     - -50.0 (placement parasitics)
     - not read
     - +7.1 (both corners)
     - 13,913 at iteration 5 with the clock nets' rules on; 304 at
       iteration 15 with them off
     - not run
     - not read
   * - top_route_01 (round 5)
     - b092f1d
     - adt_top
     - global route; detailed route running
     - -52.5 after the tree (placement parasitics); -991.6 with global-route
       parasitics
     - not read
     - +9.2 after the tree; -250.4 with global-route parasitics
     - 312 at iteration 15
     - not run
     - not read

   * - top_route_02 (round 5)
     - b092f1d, routed with the layer fix of 46767c1; GDS with the tile
       copied in (834e814)
     - adt_top
     - GDS; ``signoff run`` in full: SIGNOFF FAIL, 15 checks pass
     - -937.3 (SS, sign-off)
     - -155,900
     - -245.1 (func), -488.4 (shift)
     - 312; 1,270 router violations after eight iterations
     - 9,065 markers on 173 of 864 windows (first run)
     - 4,775
   * - top_route_02 (round 6)
     - 46767c1, then 4387fe8 for the global route
     - adt_top
     - global route, resistance-aware; repair after it stopped by hand
     - -5.7 after the tree; -452.8 with global-route parasitics
     - not read
     - +9.2 after the tree; -58.9 with global-route parasitics
     - 420 at iteration 15
     - not run
     - not read
   * - top_route_02 (round 7)
     - 834e814 (taps LOCKED in 28ab47a)
     - adt_top
     - global route; its repair running
     - -7.7 after the tree; -622.6 with global-route parasitics, -171.0
       during the repair
     - not read
     - +8.6 after the tree; -63.7 with global-route parasitics
     - 381 at iteration 15, 468 after repair_design
     - not run
     - not read

   * - top_route_03 (round 7)
     - 4be95dc with the change of 21f7248
     - adt_top
     - global route with its repair, bounded
     - -622.6 before the repair, -239.0 after
     - not read
     - -63.7 before, -14.4 after (worst of the two loaded corners, global-route parasitics)
     - 381, 777 after the repair
     - not run
     - not read
   * - top_route_03 (round 8)
     - ebe9b79
     - adt_top
     - global route with its repair
     - -6.9 after the tree; -662.9 before the repair, -419.7 after
     - not read
     - +8.9 after the tree; +9.2 after the repair (worst of the two loaded corners)
     - 441, 597 after the repair
     - not run
     - not read
   * - top_route_03 (round 9)
     - cf66208 (RTL), ebe9b79's grid
     - adt_top
     - global route with its repair
     - -2.4 after the tree; -493.2 before the repair, -213.8 after
     - not read
     - +8.4 after the tree; +9.0 after the repair (worst of the two loaded corners)
     - 735, 945 after the repair
     - not run
     - not read
   * - top_route_03 (round 11)
     - 463ee59
     - adt_top
     - global route with its repair
     - -3.0 after the tree; -585.3 before the repair, -39.9 after
     - not read
     - +8.6 after the tree; +5.6 after the repair (worst of the two loaded corners)
     - 674, 800 after the repair
     - not run
     - not read
   * - top_route_04 (round 12)
     - 4688357
     - adt_top
     - global route with its repair, from round 11's tree
     - -479.4 before the repair, -0.7 after
     - not read
     - -1.5 after the repair (worst of the two loaded corners)
     - 26, 33 after the repair
     - not run
     - not read
   * - top_route_04 (round 12b)
     - 1ceb6af
     - adt_top
     - detailed route, eight passes
     - -474.8 before the global route's repair, -15.6 after
     - not read
     - +9.3 after the global route's repair
     - 4, 3 after the repair
     - 7,595 router violations after eight passes; sign-off's drc open (see record)
     - not read
   * - top_route_05 (round 13)
     - 7f5bc29
     - adt_top
     - GDS and full sign-off, no ECO
     - -678.9 before the global route's repair, -94.7 after; -320.8 routed (sign-off)
     - -11,060 routed (sign-off)
     - +4.5 after the global route's repair; -37.2 routed (sign-off, func)
     - 95, 190 after the repair
     - 5,037 router violations after eight passes; sign-off: SIGNOFF FAIL, 19 passed (see record)
     - 5,120 (sign-off)
   * - top_route_06 (round 14, branch tile-pins)
     - adab2e1
     - adt_top
     - detailed route, eight passes
     - -607.6 before the repair, -4.1 after
     - not read
     - +10.0 after the global route's repair
     - 12, 13 after the repair
     - 1,024 router violations after eight passes (see record)
     - not read
   * - top_route_07 (round 14 signed off)
     - adab2e1
     - adt_top
     - GDS and full sign-off, no ECO
     - -164.3 routed (sign-off)
     - -4,065 routed (sign-off)
     - -9.2 routed (sign-off, func); -38.3 flat
     - 12, 13 after the repair
     - sign-off: SIGNOFF FAIL, 19 passed; 107 DRC markers, 90 LVS shorts (see record)
     - 5,129 (sign-off)
   * - top_route_07 (round 15's tile)
     - e443d41
     - adt_tile
     - GDS and full sign-off
     - +10.1 (sign-off)
     - 0
     - +7.5 (sign-off)
     - not read
     - clean; SIGNOFF FAIL on electrical, 25 passed (see record)
     - 4,049.8 (sign-off)
   * - top_route_07 (round 15)
     - 536927e
     - adt_top
     - global route; detailed route running
     - -518.7 before the repair, +29.5 after
     - not read
     - +6.2 after the global route's repair
     - 2, 2 after the repair (no track there)
     - not yet
     - not read
   * - top_route_08 (threshold ECO tried on round 14)
     - 67a8467
     - adt_top
     - ECO on the routed database (wires damaged by its extraction, see record)
     - -164.3 before, -132.3 after (the ECO's reading)
     - -4,176.7 before, -132.3 after (the ECO's reading)
     - -9.2 before, -7.5 after (the ECO's reading)
     - not read
     - not judged (the run was stopped)
     - not read
   * - top_route_08 (round 15 routed)
     - 536927e, ECO f6a8c31
     - adt_top
     - GDS and full sign-off, threshold ECO
     - -86.7 (sign-off, a scan input); core paths met
     - -174 (sign-off, 3 endpoints)
     - -6.3 (func), -14.3 (shift), sign-off
     - 2, 2 after the repair (no track there)
     - 373 router violations; sign-off: SIGNOFF FAIL, 18 passed; 12 DRC markers, 52 LVS shorts (see record)
     - 5,198.6 (sign-off)
   * - top_route_08 (round 16's tile)
     - 99dbb0d
     - adt_tile
     - GDS and full sign-off
     - +15.5 (sign-off)
     - 0
     - +6.4 (sign-off)
     - not read
     - clean; SIGNOFF FAIL on record, electrical open (21 pins at FF)
     - 4,050.1 (sign-off)
   * - top_route_08 (round 17's tile)
     - 5ecb854
     - adt_tile
     - GDS and full sign-off
     - +33.6 (sign-off)
     - 0
     - +6.9 (sign-off)
     - not read
     - clean; SIGNOFF PASS, 26 passed
     - 4,049.8 (sign-off)
   * - top_route_09 (round 17 routed)
     - 3f11f36
     - adt_top
     - GDS and full sign-off, threshold ECO
     - -30.4 (sign-off, capture, ``rst_n`` to ``ev_ready``); func, shift and bist met
     - -30.4 (sign-off, 1 endpoint)
     - -4.6 (func), -17.0 (shift), sign-off
     - 7, 6 after the repair
     - 390 router violations; sign-off: SIGNOFF OPEN, 20 passed, every miss on the pending list; 18 DRC markers in 5 rules, 44 LVS shorts (see record)
     - 5,179.6 (sign-off)
   * - top_route_09 (buffer ECO)
     - e93a866 and later
     - adt_top
     - ECO on rounds 15 and 17, not run to its end
     - not read
     - not read
     - +0.2 (the ECO's own estimate, before routing)
     - none
     - round 15: stopped twice by DRT-1231; round 17: repair 195 cells, route tried again after DRT-1231, 16,492 violations after its first pass, unfinished at the record
     - not read
   * - top_route_10 (round 18 routed)
     - 84d731b
     - adt_top
     - GDS and full sign-off, threshold ECO
     - -84.0 (sign-off, into ``scan_out[6]``); ``rst_n`` to ``ev_ready`` +103.1
     - -367.5 (sign-off, 9 endpoints)
     - -81.2 (FF, func 601 endpoints, shift 650), sign-off
     - 31, 34 after the repair
     - 1,863 router violations; sign-off: SIGNOFF FAIL, 19 passed, clocks failing on port skew (64.8 ps); 104 DRC markers in 13 rules, 131 LVS shorts; the spine's clock net detoured at global route (see record)
     - 5,272.4 (sign-off)
   * - top_route_10 (round 18b, keep-out)
     - c71d333
     - adt_top
     - detailed route
     - 0.0 (global route, the flow's estimate)
     - not read
     - +9.4 (global route, the flow's estimate)
     - 55, 48 after the repair
     - 1,812 router violations after eight passes (round 18: 1,863); the clock trunk check passes (4.7 um)
     - not read
   * - top_route_11 (round 19 routed)
     - a8a4d87
     - adt_top
     - GDS and full sign-off, threshold ECO
     - -93.6 (sign-off, SS, ``u_sequencer/active`` into the bias bank's clock gates); ``rst_n`` to ``ev_ready`` +42.8
     - -5,588 (sign-off, 116 endpoints)
     - -7.5 (FF, func, 24 endpoints), -17.9 (FF, shift, 74), sign-off
     - 15 after the repair
     - 611 router violations; sign-off: SIGNOFF FAIL, 18 passed; failed: lvs (261 n-wells without a tap where the keep-out kept fillers out), clocks (slew 67.8 ps at TT, port skew 84.5 ps), ir (2.59% VDD, 2.05% VSS, estimates); 29 DRC markers in 5 rules, 69 LVS shorts (see record)
     - 5,443.0 (sign-off)
   * - top_route_11 (round 19f, fill redone)
     - a8a4d87 with 86670e2's fill
     - adt_top
     - fill, ECO, GDS and full sign-off on round 19's routed database
     - -93.6 (sign-off, as round 19)
     - -5,588 (sign-off, 116 endpoints)
     - -7.5 (FF, func), -17.9 (FF, shift), sign-off
     - as round 19
     - sign-off: SIGNOFF FAIL, 18 passed; failed: ir (2.45% VDD, 2.05% VSS, estimates), clocks; the LVS wells item passes, 69 LVS shorts
     - 5,443.0 (sign-off)
   * - top_route_12 (round 17m, route continued)
     - round 17's database, route continued with b033350's script; sign-off in a checkout of 45f720d
     - adt_top
     - 15 more detailed-route iterations, fill, threshold ECO, GDS and full sign-off, twice
     - -40.0 (sign-off, capture, ``rst_n`` to ``ev_ready``); met in func, shift and bist
     - -40.0 (sign-off, 1 endpoint)
     - -4.9 (FF, func, 4 endpoints), -16.8 (FF, shift, 51), sign-off
     - as round 17 (6)
     - 257 router violations (round 17: 390); sign-off: SIGNOFF FAIL, 16 passed (stale pending rows, a tile report missing from the work folder); run again in full with those rows off: SIGNOFF OPEN, 21 passed, every miss pending; power 55.91 mW, IR 1.86% VDD, 1.99% VSS (estimates); no DRC marker in the judged rules, 35 routing shorts, 4 LVS shorts (see record)
     - 5,179.6 (sign-off)
   * - top_route_12 (round 20)
     - 45f720d, b033350
     - adt_top
     - global route, detailed route (eight iterations)
     - -73.9 (global route, the flow's estimate, ``rst_n`` to ``ev_ready`` under the flow-only bound; +26.1 against the modes' bound)
     - not read
     - +0.9 (global route, the flow's estimate)
     - 6 after the repair
     - clock trunk check passes (14.9 um); 909 router violations after eight iterations (round 17: 390); continued route stopped after one iteration (896) when its session ended
     - not read
   * - top_route_13 (round 21, buffer ECO)
     - round 17m's database, ECO of fbc4f46
     - adt_top
     - buffer ECO (slew, worst setup endpoint, hold) routed to its end, threshold ECO, GDS and full sign-off
     - -80.1 (sign-off, SS, func, through the ECO's new buffer wire8104); -56.5 in capture (``rst_n`` to ``ev_ready``)
     - -80.1 (sign-off, 1 endpoint)
     - met in every mode (sign-off); flat -8.6 (FF, func), -20.9 (FF, shift)
     - as round 17 (6)
     - 103 router violations (round 17m: 257); sign-off: SIGNOFF OPEN, 21 passed, every miss pending; 85 shorts in the routing report, 9 LVS shorts, 83 slew pins over (0.708 ns); power 55.92 mW, IR 1.86% VDD, 1.99% VSS (estimates)
     - 5,210.5 (sign-off)
   * - top_route_14 (round 22, tile)
     - 65fbf6d
     - adt_tile
     - synthesis to GDS and views of the RTL of 65fbf6d, full sign-off
     - +33.6 (sign-off)
     - 0 (sign-off)
     - +6.9 (sign-off)
     - none
     - SIGNOFF PASS adt_tile, 27 passed; IR 0.19% VDD, 0.20% VSS; mutants 27 of 30 and 18 of 20
     - 4,049.8 (sign-off)
   * - top_route_14 (round 22, top)
     - 65fbf6d, c1483cc
     - adt_top
     - synthesis to global route with the trunk routed alone, detailed route (eight iterations), continued route (eight more)
     - met (global route, the flow's estimate)
     - not read
     - -12.2 (global route, the flow's estimate)
     - 17 after the first route, 16 after the repair
     - clock trunk check passes (0.5 um); 317 router violations after eight iterations; the continued route left 415 and is not used
     - not read
   * - top_route_14 (round 22, final)
     - 30ee304
     - both
     - both levels rebuilt from an empty build folder (the same figures), fill, threshold ECO, final step, views, sign-off of each level, own checks
     - +2.8 (sign-off)
     - 0 (sign-off)
     - -11.7 (sign-off, 8 endpoints); flat -29.5, -31.2 in shift
     - 16 (global route)
     - 317 router violations; sign-off: SIGNOFF OPEN adt_top, 20 passed, every miss pending; 116 routing shorts, 28 LVS shorts, 7 DRC markers, 132 slew pins over (0.634 ns), IR 2.14% VDD (estimate); SIGNOFF PASS adt_tile
     - 5,161.8 (sign-off)
   * - metal_rules_01 (round 22)
     - 30ee304 (layouts), check of this record's commit
     - both
     - both levels rebuilt from an empty build folder (317 router violations again), then the own metal rule check over each whole GDS; no sign-off run
     - not read
     - not read
     - not read
     - not read
     - own check: top 9,418 markers (9,357 M3 tip-to-side at the supply stacks' landings, 61 at the router's violations), tile 990 (M3 tip-to-side); the stock block gcd: 8 M3 tip-to-side markers of the same kind
     - not read
   * - top_route_15 (mend of round 22's route)
     - this record's commit
     - adt_top
     - round 22's routed database: two straps' spine stacks taken off, the 190 nets of the router's violations routed again, ten iterations; not used
     - not read
     - not read
     - not read
     - not read
     - 1,896 router violations (from 317)
     - not read
