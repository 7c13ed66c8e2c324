# Luing-ADT

Luing-ADT is the anomaly-detection trigger engine of a Level-1 trigger
correlator. It takes one event of 64 INT8 features per 25 ns bunch crossing,
embeds it with a two-layer INT8 network (64 to 32 to 16), finds the nearest
of 64 centroids and flags the event when it lies beyond that centroid's
threshold. It is built in ASAP7 at 1.0625 GHz (941 ps) as eight hardened
copies of one L-shaped tile (`adt_tile`) under a top (`adt_top`) that holds
the weight, centroid and spy-buffer SRAMs, the registers, memory BIST and an
IEEE 1149.1 TAP.

![Round 21 routed (round 17m with the buffer ECO): the top's cells, the tiles and SRAMs, and in black the router's 103 violations](runs/img/top_route_13_r21_drc.png)

The design is **not signed off** as a whole. The tile (`adt_tile`) as
first built, with its pins in groups, was signed off: `SIGNOFF PASS
adt_tile` at commit 296929d and again with the RTL of 463ee59
(`runs/tile_route_01.rst`). The tile that the flow builds now has its pins
spread over its whole spine-facing edge (rounds 14 to 17); round 17's,
which bounds fanout at 32 in the flow, is signed off: `SIGNOFF PASS
adt_tile`, 26 checks, setup +33.6 ps and hold +6.9 ps (commit 5ecb854,
`runs/top_route_08.rst`). The top (`adt_top`) has been taken from
synthesis to GDS eight times (rounds 5, 12b, 13, 14, 15, 17, 18 and 19) and
judged by `signoff run` in full, each `SIGNOFF FAIL adt_top` or `SIGNOFF
OPEN adt_top` with the misses listed in `signoff/pending`. The best
routed database is now round 17m (`runs/top_route_12.rst`): round 17's
(`runs/top_route_09.rst`) with the detailed route continued for 15 more
iterations from its routed database (`make top-route-more`, commit
b033350), which took the router's violations from 390 to 257, sign-off's
routing shorts from 170 to 35 and its LVS shorts from 44 to 4. Its
sign-off, run again in full once four pending rows of round 19's misses
that it no longer had were taken off, reads `SIGNOFF OPEN adt_top`: 21
checks pass, drc, clocks and ir (1.86% and 1.99%, estimates) among them,
and every miss is on the pending list. It still misses setup in capture from
`rst_n` to `ev_ready` (-40.0 ps), hold at FF by 4.9 ps in func and 16.8
ps in shift (from the register port's held write data to the register
file), and has 119 pins over the slew limit on long broadcast wires.
Round 19 (`runs/top_route_11.rst`) tried a placement keep-out under the
spine's stacked straps: its router left 611 violations, and it is taken
out again (commit 45f720d). Round 20, main's flow (round 17's up to the
route, the flow-only bound on `rst_n` to `ev_ready`, 25 ps more hold
margin from `reg_clk` to `clk` in the flow, and the continued route),
passed its global route with the clock trunk on course and every path
but the flow-only bound met; its first eight detailed-route iterations
left 909 violations (round 17: 390), 562 of them (after five) at x = 240
to 260 um in the spine, where its global route put about 13% more
demand than round 17's on the same placement (`runs/top_route_13.rst`).
Its continued route was stopped after its first iteration when the
session that ran it ended, and it has no sign-off. Round 21 (`runs/top_route_13.rst`)
ran the buffer ECO (`TOP_ECO=buffer`, commit fbc4f46) to its end for the
first time, on round 17m's routed database: 312 cells added, 763 nets
routed again, 103 router violations left. Its sign-off reads `SIGNOFF
OPEN adt_top`, 21 passed, with hold met in every mode and the clocks,
DRC and IR checks passing, but it adds a setup miss of 80.1 ps at SS
through a new buffer whose net detours (335.8 um for about 154 um),
routing shorts at two tiles' east edge, and 9 LVS shorts, so round 17m
and round 21 each have misses that the other does not.
The tile's `levels` check passes on the signed-off tile. The RTL was frozen at commit
5d98df5 and has changed since only as the specification's RTL freeze
section lists, each change with its reason (commits cf66208, 463ee59,
0767181 and 47de206, each with bench, coverage and mutants passing).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| frame, cycles per batch of eight | at most 212 | 212 | signoff bench, `workload` run, commits 5d98df5 and cf66208 |
| latency, identical for every event | at most 560 | 539 | signoff bench, every run, commits 5d98df5 and cf66208 |
| BIST through the TAP | at most 30,000 cycles | 6,611 | signoff bench, `bist` run, commits 5d98df5 and cf66208 |
| line and branch coverage | 90% | 100%, 100% | signoff coverage at the top, commits 5d98df5 and cf66208 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (top, commits 5d98df5 and cf66208); 30 of 30, 20 of 20 (commits 0767181 and 47de206) | signoff mutants at the top, `runs/top_route_05.rst`, `runs/top_route_07.rst` |
| tile setup and hold, every mode | 0 ps or better | SS setup +0.9 ps, FF hold +7.5 ps (first tile); +10.1 ps, +7.5 ps (round 15's tile); +15.5 ps, +6.4 ps (round 16's); +33.6 ps, +6.9 ps (round 17's, signed off) | `runs/tile_route_01.rst`, `runs/top_route_07.rst`, `runs/top_route_08.rst` |
| tile IR drop | 0.4% | 0.27% (VSS), 0.24% (VDD) (first tile); 0.178%, 0.188% (round 15's tile) | `runs/tile_route_01.rst`, `runs/top_route_07.rst` |
| tile DRC, LVS | no class beyond a stock block's, clean | pass, pass | `runs/tile_route_01.rst` |
| tile cells | about 24,000 (limit 72,000) | 25,297 synthesized | `runs/tile_place_01.rst` |
| tile utilization at floorplan | 58% of the L | 58.0% | `runs/tile_place_01.rst` |
| SLVT share | at most 35% a level | tile 13.9% (routed); top 22.1% of its own cells, 14.9% with the tiles (round 5, routed); round 14 routed: tile 14.0%, top 17.4%, 14.4% with the tiles; round 15 routed, after the threshold ECO: tile 13.9%, top 18.7%, 14.5% with the tiles; round 17 the same (6,210 SLVT of the top's 33,126 cells); round 18: top 19.0% (6,381 of 33,635), 14.6% with the tiles; round 19: top 17.9% (6,404 of 35,763), 14.5% with the tiles; round 17m as round 17 (18.7%, 14.5%) | `scripts/check_slvt.py`, `runs/top_route_02.rst`, `runs/top_route_07.rst`, `runs/top_route_08.rst`, `runs/top_route_09.rst`, `runs/top_route_10.rst`, `runs/top_route_11.rst`, `runs/top_route_12.rst` |
| whole design | about 205,000 instances | 263,253 standard cells (30,277 of the top's own, 29,122 a tile, fill and taps left out) and 3 SRAMs, round 5 routed; 264,258 (32,074 and 29,023), round 14 routed; 265,709 (33,269 and 29,055), round 15 routed; 265,774 (33,126 and 29,081), round 17 routed; 266,283 (33,635 and 29,081), round 18 routed; 268,411 (35,763 and 29,081), round 19 routed; 265,774, round 17m (as round 17) | `scripts/check_slvt.py`, `runs/top_route_02.rst`, `runs/top_route_07.rst`, `runs/top_route_08.rst`, `runs/top_route_09.rst`, `runs/top_route_10.rst`, `runs/top_route_11.rst`, `runs/top_route_12.rst` |
| tile scan chains | 8, within one flop | 498 and 499, shift simulation passes on the routed netlist | `scripts/scan_shift.py` |
| top cells of its own | 23,000 planned (limit 39,000) | 22,886 synthesized | `runs/top_route_01.rst` |
| top scan chains | 32, within 1% | 1,185 to 1,187 flops (0.17%), 67 lockup latches, round 5; 1,191 to 1,193 (0.17%), rounds 13, 15, 17, 17m, 18 and 19; shift simulation passes on those rounds' routed netlists | `runs/top_route_02.rst`, `runs/top_route_05.rst`, `runs/top_route_08.rst`, `runs/top_route_09.rst`, `runs/top_route_10.rst`, `runs/top_route_11.rst`, `runs/top_route_12.rst` |
| top floorplan (fences, channels, L) | every fenced cell in its pocket, channels at most 10 um | pass, channels 5.346 um | `runs/top_route_01.rst` |
| top setup and hold, every mode | 0 ps or better | round 21 (round 17m with the buffer ECO): setup -80.1 ps (SS, func, capture and bist, 1 endpoint) and -56.5 ps in capture (`rst_n` to `ev_ready`), hold met in every mode; round 5 routed: setup -937.3 ps (SS), hold -245.1 ps (func), -488.4 ps (shift); round 12b routed (RTL of 463ee59, no ECO): setup -226.9 ps, hold -12.4 ps (func), -49.1 ps (shift), all at SS; round 13 routed (no ECO, 5,037 router violations left, so approximate): setup -320.8 ps (SS), hold -37.2 ps (func, FF), -73.6 ps (shift, SS); round 14 at global route: -4.1 ps, +10.0 ps; round 14 routed (no ECO): setup -164.3 ps (SS), hold -9.2 ps (func, FF), -61.8 ps (shift, SS), and flat -38.3 ps (func, FF); round 15 at global route: +29.5 ps, +6.2 ps; round 15 routed, after the threshold ECO: every core path met at SS, setup -86.7 ps from a scan input and -55.7 ps into a scan output, hold -6.3 ps (func, FF, a scan input) and -14.3 ps (shift, FF); round 17 routed, after the threshold ECO: setup met at SS in func, shift and bist, -30.4 ps in capture (`rst_n` to `ev_ready`), hold -4.6 ps (func, capture, bist, FF, into a lockup latch; 3 endpoints, `scan_in[31]` among them) and -17.0 ps (shift, FF); flat -18.7 ps (func, FF, into a lockup latch); round 18 routed, after the threshold ECO: `rst_n` to `ev_ready` met (+103.1 ps), setup -84.0 ps (func, capture, bist, SS, into `scan_out[6]`), hold -81.2 ps (FF, 601 endpoints in func, 650 in shift), from a clock detour at global route; round 19 routed, after the threshold ECO: `rst_n` to `ev_ready` +42.8 ps, setup -93.6 ps (func, capture, bist, SS, 116 endpoints), hold -7.5 ps (func, FF, 24 endpoints) and -17.9 ps (shift, FF, 74); flat -24.1 ps (func, FF, into a lockup latch); round 17m (round 17 with the route continued): setup -40.0 ps in capture (`rst_n` to `ev_ready`), hold -4.9 ps (func, FF, 4 endpoints) and -16.8 ps (shift, FF, 51), otherwise met | `runs/top_route_02.rst`, `runs/top_route_04.rst` to `runs/top_route_11.rst`, `runs/top_route_12.rst` |
| top routing | no violation | round 21: 103 router violations, 85 shorts in sign-off's routing report, 9 LVS shorts; round 5: global route 312 overflow, detailed route 1,280 violations after eight passes; rounds 7 to 11 at global route: 381 to 735 overflow, 597 to 945 after the repair; round 12b: 3 overflow, 7,595 router violations; round 13: 95 and 190 overflow, 5,037 router violations (4,984 in the spine, 3 at the weight SRAM); round 14: 12 and 13 overflow, 1,024 router violations, 107 DRC markers and 90 LVS shorts at sign-off; round 15: 2 and 2 overflow (no track there), 373 router violations, 147 shorts at sign-off's routing check, 12 DRC markers in 2 rules and 52 LVS shorts; round 17: 7 and 6 overflow, 390 router violations, 170 shorts at sign-off's routing check, 18 DRC markers in 5 rules and 44 LVS shorts; round 18 (20% slew margin): 31 and 34 overflow, 1,863 router violations, 698 shorts, 104 DRC markers in 13 rules and 131 LVS shorts; round 19 (keep-out, no margin): 15 overflow after the repair, 611 router violations, 287 shorts at sign-off's routing check, 29 DRC markers in 5 rules, 69 LVS shorts; round 17m (round 17's route continued 15 iterations): 257 router violations, 35 shorts at sign-off's routing check, no DRC marker in the judged rules, 4 LVS shorts | `runs/top_route_02.rst` to `runs/top_route_11.rst`, `runs/top_route_12.rst` |
| top IR drop | 2.0% | the bumps as sources: round 5 9.32% (VDD), 6.61% (VSS); round 12b with round 10's grid, routed: 1.32% (VDD), 1.65% (VSS); round 14 routed: 1.32% (VDD), 1.39% (VSS); round 15 routed, six straps without stacks in the spine: 1.83% (VDD), 1.99% (VSS); round 17 routed: 1.86% (VDD) and 1.99% (VSS); round 18 routed: 1.78% (VDD) and 1.52% (VSS); round 19 routed: 2.59% (VDD) and 2.05% (VSS), round 19f (fill redone) 2.45% and 2.05%; round 17m 1.86% and 1.99%; estimates (the SRAMs' power as their views state) | `runs/top_route_03.rst`, `runs/top_route_04.rst`, `runs/top_route_07.rst`, `runs/top_route_08.rst`, `runs/top_route_09.rst`, `runs/top_route_10.rst`, `runs/top_route_11.rst`, `runs/top_route_12.rst` |
| top spine cuts | within the track budget | round 5 routed: 219, 388, 370, 335 nets against 528; round 12b routed: 199, 398, 414, 410 against 527; round 13 routed: 211, 436, 410, 405 against 583 (M4 and M6 no longer held back); round 15 routed: 255, 435, 419, 406 against 583; round 17 routed: 252, 441, 419, 411 against 583; round 18 routed: 260, 442, 419, 408; round 19 routed: 244, 444, 419, 411; round 17m routed: 252, 440, 419, 411 | `scripts/check_spine_cuts.py`, `runs/top_route_04.rst`, `runs/top_route_05.rst`, `runs/top_route_08.rst`, `runs/top_route_09.rst`, `runs/top_route_10.rst`, `runs/top_route_11.rst`, `runs/top_route_12.rst` |
| sign-off | SIGNOFF PASS at both levels | round 21 (buffer ECO): SIGNOFF OPEN adt_top, 21 passed, every miss on the pending list; tile: SIGNOFF PASS (first tile), SIGNOFF FAIL on electrical (round 15's tile, 25 checks pass), SIGNOFF PASS (round 17's tile, 26 checks); top: SIGNOFF FAIL (round 5: 16 checks pass; round 12b: 17; round 13: 19, levels among them; round 14: 19, clocks among them; round 15: 18, clocks failing only on a pending row to remove; round 17: SIGNOFF OPEN, 20 passed, every miss on the pending list; round 18: SIGNOFF FAIL, 19 passed, clocks failing on port skew; round 19: SIGNOFF FAIL, 18 passed, lvs, clocks and ir failing; round 19f, its fill redone: SIGNOFF FAIL, 18 passed, ir and clocks failing; round 17m, round 17 with the route continued: SIGNOFF FAIL, 16 passed, drc, clocks and ir failing only on pending rows no longer met and power, ir and levels stopped on a tile report missing from the work folder; with those rows off, SIGNOFF OPEN, 21 passed, every miss on the pending list) | `runs/tile_route_01.rst`, `runs/top_route_02.rst`, `runs/top_route_04.rst`, `runs/top_route_05.rst`, `runs/top_route_07.rst`, `runs/top_route_08.rst`, `runs/top_route_09.rst`, `runs/top_route_10.rst`, `runs/top_route_11.rst`, `runs/top_route_12.rst` |

The tile's Liberty views and the top's figures rest on the SRAMs' typical
views and abstract models, so the top's timing is an estimate.

## Open items

Every miss of the top's sign-off run is a row of `signoff/pending`, with
its figure. In short:

- Round 21 (`runs/top_route_13.rst`), round 17m with the buffer ECO:
  hold met everywhere, 83 pins over the slew limit (0.708 ns at most),
  setup -80.1 ps at SS through the ECO's new buffer `wire8104`, whose net
  the router took 335.8 um for a span of about 154 um, -56.5 ps in capture
  from `rst_n` to `ev_ready`, 103 router violations (25 of them at the
  obstructions of `u_tile_0` and `u_tile_4` at x = 131 um, on nets from
  buffers in the channel, four of them new) and 9 LVS shorts. The ECO judged
  the nets it changed on placement estimates only.
- Round 17m (`runs/top_route_12.rst`), the best routed top before the ECO: its misses
  are setup in capture from `rst_n` to `ev_ready` (-40.0 ps), hold at FF
  on 4 endpoints in func (-4.9 ps, into a lockup latch) and on 51 in shift
  (-16.8 ps, the register port's held write data into the register file,
  design review S19), 119 pins over the slew limit on long broadcast
  wires (0.638 ns at most), and the router's 257 violations, where
  sign-off finds 35 routing shorts and 4 LVS shorts, VDD and VSS among
  them. Round 20 carries the flow-side answers to the capture path and
  the shift hold; the slew misses have none yet (a 20% slew margin
  crowded the pin fields in round 18, design review S17).
- Routing. The router's violations lie in the spine's pin fields, most
  within 1 um of an M7 strap's via stacks (design review S18). Eight
  iterations left 390 in round 17 (round 15: 373; round 18, with more
  buffers there, 1,863; round 19, with a placement keep-out under the
  stacks, 611). Fifteen more iterations from the routed database (round
  17m) left 257, the count still falling by 10 to 40 an iteration; the
  field at x = 320 to 340 um kept 77 of its 82.
- Timing of earlier rounds. Round 18 missed hold at FF by 81.2 ps on 601
  endpoints from a detour of the spine's clock net at global route, which
  the global route now stops on (design review S17). Round 19 missed setup
  at SS by 93.6 ps through a wire buffer placed 43 um off the spine, and
  clock slew at TT and port skew in column 3's end of the spine; the
  keep-out and the tree step's wider legalizer reach, both taken out
  again, may have caused them, which was not traced. `ev_ready`'s path from the core reset's synchronizer is false
  in the func and bist modes and in the flow, as `tests/formal/` proves.
- IR drop (estimates). Round 17 and 17m read 1.86% (VDD) and 1.99% (VSS)
  against 2%, with 55.91 mW; round 18 1.78% and 1.52%; round 19 failed at
  2.59% and 2.05% with 58.71 mW (2.45% on VDD once its fill was redone).
- The ECO that routes. The threshold ECO moves no wire. The buffer ECO
  (`TOP_ECO=buffer`, `runs/top_route_09.rst`) extracts in a session of its
  own and routes only the nets that it changed and their neighbours'. On
  round 15's database its router stopped on a pin without access points
  (DRT-1231), a scan enable pin that nothing had touched; the script now
  frees such a pin's net and routes again. On round 17's database, with
  placement estimates for the changed nets in place of an incremental global route that stopped there (GRT-0183),
  it added 195 cells (147 hold buffers; hold +0.2 ps in its own view)
  and routed 2,275 nets again; its router stopped on the same pin, and the
  second try counted 16,492 violations after its first pass and was
  stopped in its second pass, unfinished, when the session that ran it
  ended. With the neighbours' nets no longer freed by default and the
  retry shared with the continued route (commit fbc4f46), it ran to its
  end on round 17m's database in round 21 (`runs/top_route_13.rst`): its
  router did not stop and left 103 violations after eight iterations.
- Flat timing. Round 21: setup -80.1 ps at SS as sign-off, hold -8.6 ps
  at FF from `u_tile_1`'s last scan flop into `scan_lockup_8_1`, -20.9 ps
  at FF in shift from `scan_en`. Round 17m: setup -40.0 ps at SS in capture as sign-off,
  hold -19.9 ps at FF from `u_tile_1`'s last scan flop into
  `scan_lockup_8_1`, -21.9 ps at FF in shift from `scan_en`. Round 19: setup -93.6 ps at SS as sign-off, hold -24.1 ps
  at FF from `u_tile_0`'s last scan flop into `scan_lockup_0_1`, -33.0 ps
  at FF in shift from `scan_en`. Round 18 fails as sign-off does (hold -81.2 ps at FF, -88.2
  ps in shift from `scan_en`, setup -34.7 ps into `scan_out[12]`), from the
  same clock detour. Round 17: hold -18.7 ps at FF from a tile's scan flop into
  the lockup latch after its chain, which sign-off with the tile's views
  does not see, and -20.1 ps in shift from `scan_en`; the flow's
  constraints take 20% off the tiles' data arcs on early paths.
- `signoff` cannot serve the L-shaped tile in two checks (placement padding,
  macro overlap; `scripts/check_l_overlap.py` stands in) and cannot take the
  tiles' scan inputs under `[[inserted]]` (equiv and rtl; the scan shift
  simulation stands in). These rows start with 'tool:'; each was tried again
  with signoff 1.6d in the full runs of rounds 14, 15, 17, 17m, 18, 19 and 21
  and failed the same way.
- One mutant survived at the top in the runs on the RTL of cf66208
  (`adt_batch_table.sv`, `collect_valid[3]` inverted); later draws caught
  all 30. For the RTL of 0767181 the fault cannot reach an output: the
  collection reads slot s's valid bit only at frame cycle 102 + s, after a
  frame end has reloaded the register; with an odd bit inverted at the
  register's output the stored bit alternates each cycle and reads right
  at that cycle (an even bit reads wrong at every collection). Probe simulations in a scratch copy (408
  collections, 24 core resets and 52 RUN changes at varied cycles) never
  read a slot at another cycle, and the mutated copy passed the bench. So
  no bench can catch it; the reasoning was not proved formally.
- `make signoff` from a clean checkout has not been run end to end.

## Own checks

`make signoff` runs these besides `signoff run` at each level. Each was seen
to fail once on a bad input (a cut chain, an undriven output, a tighter
period, a wrong SPEF, a 5% limit, a cell moved into an L, round 18's detoured clock trunk).

| check | script | state |
|---|---|---|
| scan shift through every chain, lengths and spread | `scripts/scan_shift.py` (Verilator) | tile: pass, 498 and 499, spread 0.20%; top: pass on round 21's and round 17m's routed netlists, 1,191 to 1,193, spread 0.17% (rounds 13, 15, 17, 18 and 19 the same; round 5: 1,185 to 1,187) |
| no control output unknown after reset | `scripts/four_state.py` (Icarus) | tile: pass; top: pass on round 17m's routed netlist with round 17's tile (rounds 5, 15, 17, 18 and 19 too) |
| flat timing across both levels, each tile copy with its SPEF | `scripts/flat_timing.py`, `flat_timing.tcl` (sta) | fail on round 21: setup -80.1 ps (SS), hold -8.6 ps (FF) into `scan_lockup_8_1`, -20.9 ps (FF, shift) from `scan_en`; on round 17m: setup -40.0 ps (SS, capture) from `rst_n` to `ev_ready`, hold -19.9 ps (FF) into `scan_lockup_8_1` after a tile's chain, -21.9 ps (FF, shift) from `scan_en`; round 19: setup -93.6 ps (SS), hold -24.1 ps (FF) into `scan_lockup_0_1`, -33.0 ps (FF, shift); round 18 after the ECO: setup -34.7 ps (SS, func) from `u_tile_5`'s scan path to `scan_out[12]`, hold -81.2 ps (FF) into column 1's centroid registers and -88.2 ps (FF, shift) from `scan_en`, all behind the clock detour; round 17: setup -30.4 ps (SS, capture) from `rst_n` to `ev_ready`, hold -18.7 ps (FF) into a lockup latch after a tile's chain, -20.1 ps (FF, shift) from `scan_en`; round 15: setup -55.9 ps (SS) from a scan input, hold -20.0 ps (SS) and -23.0 ps (FF) from scan inputs, -20.4 ps (FF, shift) from `scan_en`; round 14: setup -164.3 ps, hold -38.3 ps into a lockup latch; round 5: setup -937.3 ps, hold -294.7 ps |
| `ev_ready` low in the cycle after any edge that finds the core reset asserted (the reason for its false path) | `tests/formal/ev_ready_reset.sby` (SymbiYosys, k-induction) | pass (CI); fails on a ready register that ignores the reset |
| bump feed points equal their generator's output | `scripts/bump_sources.py --check` | pass (CI) |
| SLVT share a level | `scripts/check_slvt.py` | pass: tile 13.9%, top 19.0% of its own cells, 14.6% with the tiles (round 18, routed, after the threshold ECO; rounds 15 and 17: 18.7% and 14.5%) |
| tile utilization, keep-outs, pins, layers, chains, supplies | `scripts/check_floorplan.tcl` | pass (CI) |
| top fences, channels, pockets, SRAM orientation, pins | `scripts/check_top_floorplan.py` | pass on the placed top, channels 5.346 um |
| no top instance on a tile's L | `scripts/check_l_overlap.py` | pass on the placed top and on round 18's final database (0 faults, 119,690 instances) |
| track use at each spine cut, routed | `scripts/check_spine_cuts.py` | pass on round 18: 442 nets at P1 at most, budget 583 (round 17: 441; round 15: 435; round 5: 388 against 528) |
| clock trunk nets' global route guides within 20 um of their pins, before the detailed route | `scripts/check_clock_trunk.py`, in `make top-grt` | fail on round 18 (`clk_spine` 75.3 um outside), pass on rounds 17 (14.9 um) and 18b (4.7 um) |

BIST through the TAP on the final netlist is the `bist` run of the bench,
which `signoff` runs on the final netlist itself (its gatesim check), so the
project has no check of its own for it. The SDCs set no slew limit on clock
paths, so no clock-slew check of our own applies.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, SymbiYosys (`sby`) with Yices for
the proof, Python 3, and a Python with KLayout's module (`$PYTHON_EXE`) for
the top's GDS step.

## Use

The test command, which `.ci/run` calls:

    make test

It runs the reference model's own tests and checks that the committed cases
equal the generator's output, the proof behind the `ev_ready` exception
and its run on a broken copy, then `signoff run --only lock,design,bench`,
`--only coverage` and `--only mutants` at the top, the tile's flow through placement with the
floorplan and scan check (`scripts/check_floorplan.tcl`), and
`signoff run --early` on the placed tile and on the top's synthesized
netlist. It took 16 minutes on this machine beside a sign-off run (commit 09287ce; 23 at f9af8a8, 26 at d3f56b3, 24 at 7880f33, 21 at d611408).

Other targets:

| target | does |
|---|---|
| `make tile-place`, `make top-place` | each level through placement (the top's with its scan chains stitched) |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-route-more`, `make top-fill`, `make top-eco`, `make top-final`, `make top-views` | the top's clock tree, global route with repair, detailed route (eight iterations), the detailed route continued from the routed database (`TOP_DRT_MORE_ITER` iterations, 16 by default; wired nets keep their wires), filler cells, timing ECO on the routed database (`TOP_ECO=vt`, the default, swaps threshold flavours from a SPEF extracted in a session of its own, so nothing is routed again; `TOP_ECO=buffer` first repairs slew, capacitance and hold by buffering from its own extraction, routes the touched nets again and then swaps flavours, not yet run to its end; `TOP_ECO=repair`, its older form, extracts in the session that routes, never run to its end; `TOP_ECO=none` passes it on unchanged), final report and GDS with the tile's GDS copied in, and its LEF, Liberty at SS and FF, chain file and BIST SVF; `TOP_WORK=FOLDER` builds in another folder |
| `make tile-final`, `make tile-views` | the routed tile and GDS; its LEF, Liberty at SS, TT and FF, and chain file |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each, and the own checks |
| `make views` | the hand-off views of both levels in `build/handoff` |
| `make coverage` | line and branch coverage of the bench |
| `make formal`, `make formal-fault` | the proof behind `ev_ready`'s false path, and its run on a broken copy, which must fail |

Build results go to `build/`, which may be a link to a cache folder. A stage
runs again only when its inputs' content changes (`scripts/stage.py`): a
named input counts by its content and its place in the list, not its path,
so a copied work folder (`TOP_WORK`) or a checkout in another folder keeps
its stages. Inside a stage the flow's own make still goes by dates: an
RTL file edited while a round runs makes its next stage synthesize again,
under the old stage hash (round 10, `runs/top_route_03.rst`). Edit no input
of a running round.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `tile/`, `top/`, `models/` (SRAM simulation models) |
| `tb/`, `model/`, `tests/cases/`, `tests/formal/` | bench, reference model, generated cases, proof |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run records and pictures |
