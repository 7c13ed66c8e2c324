# Luing-ADT

Luing-ADT is the anomaly-detection trigger engine of a Level-1 trigger
correlator. It takes one event of 64 INT8 features per 25 ns bunch crossing,
embeds it with a two-layer INT8 network (64 to 32 to 16), finds the nearest
of 64 centroids and flags the event when it lies beyond that centroid's
threshold. It is built in ASAP7 at 1.0625 GHz (941 ps) as eight hardened
copies of one L-shaped tile (`adt_tile`) under a top (`adt_top`) that holds
the weight, centroid and spy-buffer SRAMs, the registers, memory BIST and an
IEEE 1149.1 TAP.

![Top after its clock tree](runs/img/top_route_01.png)

The design is **not signed off** as a whole. The tile (`adt_tile`) is
routed and signed off: `signoff run` in full gave `SIGNOFF PASS adt_tile`
on the layout built at commit 296929d, run again on the configuration of
commit 5d98df5 with the same figures (`runs/tile_route_01.rst`). The top is
placed, scan-stitched and clock-tree built, and globally routed with a small
overflow left. Its first detailed route stopped on the spy SRAM's pins,
which stood off the M4 tracks; the floorplan now puts every SRAM on them,
and the top's detailed routing, GDS and sign-off run are the next step
(`runs/top_route_01.rst`). The RTL is frozen at commit 5d98df5. Every
open item is listed below and in `signoff/pending`.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| frame, cycles per batch of eight | at most 212 | 212 | signoff bench, `workload` run, commit 5d98df5 |
| latency, identical for every event | at most 560 | 539 | signoff bench, every run, commit 5d98df5 |
| BIST through the TAP | at most 30,000 cycles | 6,611 | signoff bench, `bist` run, commit 5d98df5 |
| line and branch coverage | 90% | 100%, 100% | signoff coverage at the top, commit 5d98df5 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (top) | signoff mutants at the top, commit 5d98df5 |
| tile setup and hold, every mode | 0 ps or better | SS setup +0.9 ps, FF hold +7.5 ps | `runs/tile_route_01.rst` |
| tile IR drop | 0.4% | 0.27% (VSS), 0.24% (VDD) | `runs/tile_route_01.rst` |
| tile DRC, LVS | no class beyond a stock block's, clean | pass, pass | `runs/tile_route_01.rst` |
| tile cells | about 24,000 (limit 72,000) | 25,297 synthesized | `runs/tile_place_01.rst` |
| tile utilization at floorplan | 58% of the L | 58.0% | `runs/tile_place_01.rst` |
| SLVT share | at most 35% a level | tile 13.9% (routed); top 22.2% of its own cells, 14.9% with the tiles (round 4 after the clock tree) | `scripts/check_slvt.py` |
| whole design | about 205,000 instances | 263,527 standard cells (30,551 of the top's own, 29,122 a tile with its fill left out) and 3 SRAMs, round 4 after the clock tree | `scripts/check_slvt.py` |
| tile scan chains | 8, within one flop | 498 and 499, shift simulation passes on the routed netlist | `scripts/scan_shift.py` |
| top cells of its own | 23,000 planned (limit 39,000) | 22,886 synthesized | `runs/top_route_01.rst` |
| top scan chains | 32, within 1% | 1,185 to 1,187 flops (0.17%), 67 lockup latches; shift simulation passes on the netlist after the clock tree (round 3), not yet on the routed one | `runs/top_route_01.rst` |
| top floorplan (fences, channels, L) | every fenced cell in its pocket, channels at most 10 um | pass, channels 5.346 um | `runs/top_route_01.rst` |
| top setup and hold after the clock tree | 0 ps or better | -52.5 ps, +9.2 ps (round 5, placement parasitics, both corners) | `runs/top_route_01.rst` |
| top global route overflow | none | 312 after fifteen iterations, round 5 (open) | `runs/top_route_01.rst` |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: not run | `runs/tile_route_01.rst` |

The tile's Liberty views and the top's figures rest on the SRAMs' typical
views and abstract models, so the top's timing is an estimate.

## Open items

- The top does not route clean yet. Its global route overflowed first on
  the bias bank's read multiplexers beside the weight SRAM in P1 (now in
  P0), and then along the spine, where the clock tree's non-default rules
  held two tracks a net; with the rules off, 304 is left after fifteen
  iterations. The spine's east-west demand is close to its tracks. Timing
  after the clock tree is -50 ps at SS with placement parasitics, and
  -1001 ps setup and -205 ps hold with global-route parasitics, not yet
  diagnosed.
- Routing, GDS, IR drop, the views and `signoff run` at the top, and the
  own checks that need the routed top (flat timing, the scan shift
  simulation through all 32 chains, the four-state simulation of the top's
  final netlist) have not run. Their scripts run on the tile, and each was
  seen to fail on a bad input.
- The top's clock tree has about 700 ps of insertion delay at SS and adds
  about 600 delay buffers, since the top's flops are balanced to the tile
  pins plus the tile's 246 ps.
- `signoff` checks of the top that are expected to need a `tool:` row once
  they run: the macro overlap check compares bounding boxes, so it will
  report every cell in a pocket; `scripts/check_l_overlap.py` stands in.
- One mutant survives at the top (`adt_batch_table.sv`, `collect_valid[3]`
  inverted). We read the code and did not simulate this: the inverted
  output also feeds the register's hold path, so the stored bit alternates
  every cycle, and the collection reads it at a fixed even distance from the
  frame end, where it comes out right. No bench run has caught it.

## Own checks

`make signoff` runs these besides `signoff run` at each level. Each was seen
to fail once on a bad input (a cut chain, an undriven output, a tighter
period, a wrong SPEF, a 5% limit, a cell moved into an L).

| check | script | state |
|---|---|---|
| scan shift through every chain, lengths and spread | `scripts/scan_shift.py` (Verilator) | tile: pass, 498 and 499, spread 0.20%; top: pass on the netlist after the clock tree (round 3), 1,185 to 1,187, spread 0.17%; not run on a routed netlist |
| no control output unknown after reset | `scripts/four_state.py` (Icarus) | tile: pass; top: pass on the netlist after the clock tree (round 4, scan stitched) with the routed tile; not run on a routed top |
| flat timing across both levels, each tile copy with its SPEF | `scripts/flat_timing.py`, `flat_timing.tcl` (sta) | not run: needs the routed top |
| SLVT share a level | `scripts/check_slvt.py` | pass: tile 13.9%, top 22.2% of its own cells (round 4, after the clock tree) |
| tile utilization, keep-outs, pins, layers, chains, supplies | `scripts/check_floorplan.tcl` | pass (CI) |
| top fences, channels, pockets, SRAM orientation, pins | `scripts/check_top_floorplan.py` | pass on the placed top, channels 5.346 um |
| no top instance on a tile's L | `scripts/check_l_overlap.py` | pass on the placed top |
| track use at each spine cut | `flow/scripts/top_spine_cuts.tcl` | not run on this round |

BIST through the TAP on the final netlist is the `bist` run of the bench,
which `signoff` runs on the final netlist itself (its gatesim check), so the
project has no check of its own for it. The SDCs set no slew limit on clock
paths, so no clock-slew check of our own applies.

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout and Python 3.

## Use

The test command, which `.ci/run` calls:

    make test

It runs the reference model's own tests and checks that the committed cases
equal the generator's output, then `signoff run --only lock,design,bench`,
`--only coverage` and `--only mutants` at the top, the tile's flow through placement with the
floorplan and scan check (`scripts/check_floorplan.tcl`), and
`signoff run --early` on the placed tile and on the top's synthesized
netlist. It took 27 minutes on this machine, shared with other runs.

Other targets:

| target | does |
|---|---|
| `make tile-place`, `make top-place` | each level through placement (the top's with its scan chains stitched) |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-views` | the top's clock tree, global and detailed route, GDS, and its LEF, Liberty at SS and FF, chain file and BIST SVF |
| `make tile-final`, `make tile-views` | the routed tile and GDS; its LEF, Liberty at SS, TT and FF, and chain file |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each, and the own checks |
| `make views` | the hand-off views of both levels in `build/handoff` |
| `make coverage` | line and branch coverage of the bench |

Build results go to `build/`, which may be a link to a cache folder. A stage
runs again only when its inputs change.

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
