# Luing-ADT

Luing-ADT is the anomaly-detection trigger engine of a Level-1 trigger
correlator. It takes one event of 64 INT8 features per 25 ns bunch crossing,
embeds it with a two-layer INT8 network (64 to 32 to 16), finds the nearest
of 64 centroids and flags the event when it lies beyond that centroid's
threshold. It is built in ASAP7 at 1.0625 GHz (941 ps) as eight hardened
copies of one L-shaped tile (`adt_tile`) under a top (`adt_top`) that holds
the weight, centroid and spy-buffer SRAMs, the registers, memory BIST and an
IEEE 1149.1 TAP.

![The top's own wiring on M2 to M7, round 5 routed](runs/img/top_route_02.png)

The design is **not signed off** as a whole. The tile (`adt_tile`) is
routed and signed off: `signoff run` in full gave `SIGNOFF PASS adt_tile`
on the layout built at commit 296929d, run again on the configuration of
commit 5d98df5 with the same figures (`runs/tile_route_01.rst`). The top
(`adt_top`) has been taken from synthesis to GDS twice (rounds 5 and 12b)
and judged by `signoff run` in full: round 5 `SIGNOFF FAIL adt_top`, with
16 checks passing and the misses listed in `signoff/pending`
(`runs/top_route_02.rst`); round 12b passes gatesim, clocks (port skew
among them) and its IR drop, and misses on routing, slack, slew and LVS
shorts (`runs/top_route_04.rst`). Its
detailed route left 1,270 violations along the crowded spine, and its
timing misses by 937 ps at SS. Rounds 7 to 11 stopped at global route,
where the spine overflowed at the columns' pin fields
(`runs/top_route_03.rst`). Round 12b, from round 11's tree with fewer
tracks held back in the global route, reached 3 overflow and was routed in
detail, but the router left far more violations than round 5's (8,351
after six passes), at the weight SRAM's pins and in the spine's stage B
fields (`runs/top_route_04.rst`); that setting is not kept. Round 8 carries a denser power grid for
the IR drop with the bumps as sources, and rounds 9 and 11 add RTL changes
made after the freeze for the three cross-die paths that bound the timing
at global route (commits cf66208 and 463ee59, each with bench, coverage and
mutants passing). The RTL was
frozen at commit 5d98df5 and has changed since only as the specification's
RTL freeze section lists, each change with its reason.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| frame, cycles per batch of eight | at most 212 | 212 | signoff bench, `workload` run, commits 5d98df5 and cf66208 |
| latency, identical for every event | at most 560 | 539 | signoff bench, every run, commits 5d98df5 and cf66208 |
| BIST through the TAP | at most 30,000 cycles | 6,611 | signoff bench, `bist` run, commits 5d98df5 and cf66208 |
| line and branch coverage | 90% | 100%, 100% | signoff coverage at the top, commits 5d98df5 and cf66208 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (top) | signoff mutants at the top, commits 5d98df5 and cf66208 |
| tile setup and hold, every mode | 0 ps or better | SS setup +0.9 ps, FF hold +7.5 ps | `runs/tile_route_01.rst` |
| tile IR drop | 0.4% | 0.27% (VSS), 0.24% (VDD) | `runs/tile_route_01.rst` |
| tile DRC, LVS | no class beyond a stock block's, clean | pass, pass | `runs/tile_route_01.rst` |
| tile cells | about 24,000 (limit 72,000) | 25,297 synthesized | `runs/tile_place_01.rst` |
| tile utilization at floorplan | 58% of the L | 58.0% | `runs/tile_place_01.rst` |
| SLVT share | at most 35% a level | tile 13.9% (routed); top 22.1% of its own cells, 14.9% with the tiles (round 5, routed) | `scripts/check_slvt.py`, `runs/top_route_02.rst` |
| whole design | about 205,000 instances | 263,253 standard cells (30,277 of the top's own, 29,122 a tile, fill and taps left out) and 3 SRAMs, round 5 routed | `scripts/check_slvt.py`, `runs/top_route_02.rst` |
| tile scan chains | 8, within one flop | 498 and 499, shift simulation passes on the routed netlist | `scripts/scan_shift.py` |
| top cells of its own | 23,000 planned (limit 39,000) | 22,886 synthesized | `runs/top_route_01.rst` |
| top scan chains | 32, within 1% | 1,185 to 1,187 flops (0.17%), 67 lockup latches; shift simulation passes on round 5's routed netlist | `runs/top_route_02.rst` |
| top floorplan (fences, channels, L) | every fenced cell in its pocket, channels at most 10 um | pass, channels 5.346 um | `runs/top_route_01.rst` |
| top setup and hold, every mode | 0 ps or better | round 5 routed: setup -937.3 ps (SS), hold -245.1 ps (func), -488.4 ps (shift); round 12b routed (RTL of 463ee59, no ECO, 7,595 router violations left, so approximate): setup -226.9 ps, hold -12.4 ps (func), -49.1 ps (shift), all at SS | `runs/top_route_02.rst`, `runs/top_route_04.rst` |
| top routing | no violation | round 5: global route 312 overflow, detailed route 1,270 violations after eight iterations, 83 shorts in LVS; rounds 7, 8, 9, 11 at global route: 381, 441, 735, 674 overflow, 777, 597, 945, 800 after the repair; round 12b: 3 overflow, 8,351 router violations after six passes (open) | `runs/top_route_02.rst`, `runs/top_route_03.rst`, `runs/top_route_04.rst` |
| top IR drop | 2.0% | the bumps as sources: round 5 9.32% (VDD), 6.61% (VSS); round 12b with round 10's grid, routed: 1.32% (VDD), 1.65% (VSS), estimates (the SRAMs' power as their views state) | `runs/top_route_03.rst`, `runs/top_route_04.rst` |
| top spine cuts | within the track budget | round 5 routed: 219, 388, 370, 335 nets against 528; round 12b routed: 199, 398, 414, 410 against 527 | `scripts/check_spine_cuts.py`, `runs/top_route_04.rst` |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF FAIL (round 5: 16 checks pass; round 12b: 17) | `runs/tile_route_01.rst`, `runs/top_route_02.rst`, `runs/top_route_04.rst` |

The tile's Liberty views and the top's figures rest on the SRAMs' typical
views and abstract models, so the top's timing is an estimate.

## Open items

Every miss of the top's sign-off run is a row of `signoff/pending`, with
its figure. In short:

- Routing along the spine and at the SRAMs' pins. The cuts at the pockets
  are within their budget, but with 15% of the tracks held back global
  route overflows at each column's pin field in the spine (round 11: 674,
  and 800 after its repair). Round 12b held back nothing on M4 and M6 and
  5% on M2: 3 overflow, but the detailed router then left 8,351 violations
  after six passes (round 5: 1,464), 5,071 of them at the weight SRAM's 269
  M4 pins in P1 and 3,541 in the spine's stage B fields after five passes
  (`runs/top_route_04.rst`). The held-back tracks stand for room that the
  router needs there, so the setting went back to 15%. What is left to try:
  a wider keep-out on the SRAMs' pin side (their halo is 1.08 um), and
  stage B spread over more of the spine (the tile's 212 broadcast pins now
  take 28 um of its 74 um spine edge).
- Timing at the top: round 7 reached -239.0 ps setup after the repair at
  global route, on two paths that crossed most of the die in one cycle (a
  bias read from P2 to P0 and back; the batch-table write from P0 to P3).
  The RTL now registers both (commit cf66208), and round 9 reached -213.8
  ps, now on the bias header, from P1 to the bias bank in P0 and back in
  one cycle, which the RTL of round 11 registers too (commit 463ee59).
  Round 11 reached -39.9 ps setup and +5.6 ps hold after the repair at
  global route, worst on the bias writes from P2 to P0. Round 12b, routed
  from round 11's tree and judged by `signoff` without the ECO, misses
  setup by 226.9 ps (369 endpoints; the scan inputs' paths into the
  register port outside shift, then the batch-table write from P0 to P3's
  clock gates) and hold by 12.4 ps (func) and 49.1 ps (shift), on
  parasitics of wires that still hold the router's violations. Its stage B
  flops now meet the port-skew limit, and its IR drop, 1.32% (VDD) and
  1.65% (VSS) with the bumps as sources, meets 2% (`runs/top_route_04.rst`;
  both pending rows went).
- Round 7's fixes for the taps in the notch rows and for the scan select
  pass where they can be checked before routing (taps, gatesim with the
  BIST run, structure and crossings on round 7's global-routed database;
  `runs/top_route_03.rst`). The ECO stage, tried on round 5's routed
  database, reproduced sign-off's slack from its own extraction but its
  repair stopped there (round 5's guides no longer match its database);
  it has not run to the end on any database.
- `signoff` cannot serve the L-shaped tile in two checks (placement padding,
  macro overlap; `scripts/check_l_overlap.py` stands in) and cannot take the
  tiles' scan inputs under `[[inserted]]` (equiv and rtl; the scan shift
  simulation stands in). These rows start with 'tool:'; each was tried again
  with signoff 1.6d and failed the same way.
- One mutant survived at the top in the runs on the RTL of cf66208
  (`adt_batch_table.sv`, `collect_valid[3]` inverted). The RTL of commit
  0767181 changes that module, the draw changed with it, and all 30 of the
  new draw were caught; the weakness of the bench that the old mutant showed
  has not been mended. The code was read and this was not simulated: the inverted
  output also feeds the register's hold path, so the stored bit alternates
  every cycle, and the collection reads it at a fixed even distance from the
  frame end, where it comes out right. No bench run has caught it.
- The top's `levels` check failed in round 12b's full run because the
  tile's sign-off report predated the RTL changes after the freeze, which
  it counts among its inputs. The tile's `signoff run` was repeated on the
  same layout with the RTL of 463ee59: `SIGNOFF PASS adt_tile`, 27 passed,
  its figures equal to those recorded (`runs/tile_route_01.rst`).
- `make signoff` from a clean checkout has not been run end to end.

## Own checks

`make signoff` runs these besides `signoff run` at each level. Each was seen
to fail once on a bad input (a cut chain, an undriven output, a tighter
period, a wrong SPEF, a 5% limit, a cell moved into an L).

| check | script | state |
|---|---|---|
| scan shift through every chain, lengths and spread | `scripts/scan_shift.py` (Verilator) | tile: pass, 498 and 499, spread 0.20%; top: pass on round 5's routed netlist, 1,185 to 1,187, spread 0.17% |
| no control output unknown after reset | `scripts/four_state.py` (Icarus) | tile: pass; top: pass on round 5's routed netlist with the routed tile |
| flat timing across both levels, each tile copy with its SPEF | `scripts/flat_timing.py`, `flat_timing.tcl` (sta) | fail on round 5, as the top's own timing: setup -937.3 ps, hold -294.7 ps (func, SS); shift at SS: hold -488.4 ps, `check_setup` clean since `scan_en` takes the scan inputs' budget once its case is lifted |
| bump feed points equal their generator's output | `scripts/bump_sources.py --check` | pass (CI) |
| SLVT share a level | `scripts/check_slvt.py` | pass: tile 13.9%, top 22.1% of its own cells (round 5, routed) |
| tile utilization, keep-outs, pins, layers, chains, supplies | `scripts/check_floorplan.tcl` | pass (CI) |
| top fences, channels, pockets, SRAM orientation, pins | `scripts/check_top_floorplan.py` | pass on the placed top, channels 5.346 um |
| no top instance on a tile's L | `scripts/check_l_overlap.py` | pass on the placed top |
| track use at each spine cut, routed | `scripts/check_spine_cuts.py` | pass on round 5: 388 nets at P1 at most, budget 528 |

BIST through the TAP on the final netlist is the `bist` run of the bench,
which `signoff` runs on the final netlist itself (its gatesim check), so the
project has no check of its own for it. The SDCs set no slew limit on clock
paths, so no clock-slew check of our own applies.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3, and a Python with KLayout's
module (`$PYTHON_EXE`) for the top's GDS step.

## Use

The test command, which `.ci/run` calls:

    make test

It runs the reference model's own tests and checks that the committed cases
equal the generator's output, then `signoff run --only lock,design,bench`,
`--only coverage` and `--only mutants` at the top, the tile's flow through placement with the
floorplan and scan check (`scripts/check_floorplan.tcl`), and
`signoff run --early` on the placed tile and on the top's synthesized
netlist. It took 18 minutes on this machine, shared with two flow runs (commit 463ee59).

Other targets:

| target | does |
|---|---|
| `make tile-place`, `make top-place` | each level through placement (the top's with its scan chains stitched) |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-final`, `make top-views` | the top's clock tree, global route with repair, detailed route with fill, timing ECO on the routed database (`TOP_ECO=none` passes it on unchanged), final report and GDS with the tile's GDS copied in, and its LEF, Liberty at SS and FF, chain file and BIST SVF; `TOP_WORK=FOLDER` builds in another folder |
| `make tile-final`, `make tile-views` | the routed tile and GDS; its LEF, Liberty at SS, TT and FF, and chain file |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each, and the own checks |
| `make views` | the hand-off views of both levels in `build/handoff` |
| `make coverage` | line and branch coverage of the bench |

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
| `tb/`, `model/`, `tests/cases/` | bench, reference model, generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run records and pictures |
