# Luing-ADT

Luing-ADT is the anomaly-detection trigger engine of a Level-1 trigger
correlator. It takes one event of 64 INT8 features per 25 ns bunch crossing,
embeds it with a two-layer INT8 network (64 to 32 to 16), finds the nearest
of 64 centroids and flags the event when it lies beyond that centroid's
threshold. It is built in ASAP7 at 1.0625 GHz (941 ps) as eight hardened
copies of one L-shaped tile (`adt_tile`) under a top (`adt_top`) that holds
the weight, centroid and spy-buffer SRAMs, the registers, memory BIST and an
IEEE 1149.1 TAP.

![Round 22 after eight detailed-route iterations: the top's cells, the tiles and SRAMs, and in black the router's 317 violations](runs/img/top_route_14_r22_drc.png)

## Status

The design is **not signed off**. Every figure below is of round 22
(`runs/top_route_14.rst`), unless it names another run: both levels
built from the RTL of commit
65fbf6d, which takes the asynchronously asserted core reset out of every
strobe, clock-gate enable and SRAM control and keeps the BIST status
through a core reset (design review S20 and S21), with the flow of commit
30ee304. Its final top database is the one to be handed off. Round 22
was built again with the flow of the record `runs/top_route_15.rst`, whose
stage after the detailed route passes the routed database on unchanged by
default, and both levels' sign-offs printed the same figures there.

- The tile passes the sign-off command: `SIGNOFF PASS adt_tile`, 27
  checks passed, setup +33.6 ps at SS and hold +6.9 ps, IR drop 0.20%.
  Its GDS breaks the design rule manual's M3 tip-to-side spacing at 990
  places, which the command's drc does not read; the flow's stock example
  block breaks it in the same way, so the class is not beyond a stock
  block's and the tile meets its DRC target (below).
- The top is not: `SIGNOFF OPEN adt_top`, 20 checks passed. Setup is met
  in every mode; hold misses by 11.7 ps at FF on 8 endpoints, 132 pins
  exceed the slew limit, the router left 317 violations (28 LVS shorts,
  7 DRC markers), and the static drop on VDD is 2.14% against 2%. Every
  miss is a row of `signoff/pending` with its figure. Equivalence to the
  RTL passes every item but the tiles' 64 scan inputs (a 'tool:' row).
- The own checks pass but for two: flat timing, which misses hold by
  31.2 ps at FF, and the metal rules over each whole GDS
  (`runs/metal_rules_01.rst`): 9,418 markers on the top's GDS and 990 on
  the tile's. All but the top's 61 at the router's violations are M3
  tip-to-side gaps at the supply stacks' landings, a class that the stock
  block breaks too.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| frame, cycles per batch of eight | at most 212 | 212 | bench, `workload` run, round 22's top sign-off |
| latency, identical for every event | at most 560 | 539 | bench, every run, round 22's top sign-off |
| BIST through the TAP | at most 30,000 cycles | 6,631 | bench, `bist` run, round 22's top sign-off |
| line and branch coverage | 90% | top 100%, 100%; tile 100%, 100% | round 22's sign-off of each level |
| mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 20 of 20; tile 27 of 30, 18 of 20 | round 22's sign-off of each level |
| tile setup and hold, every mode | 0 ps or better | +33.6 ps (SS), +6.9 ps | round 22's tile sign-off |
| tile IR drop | 0.4% | 0.20% (VSS), 0.19% (VDD) | round 22's tile sign-off |
| tile DRC, LVS | no class beyond a stock block's, clean | pass, pass; over the whole GDS 990 M3 tip-to-side markers (19 nm against 25) at the supply stacks' landings, a class that the stock block `gcd` breaks too (8 markers at 21 nm), so met | round 22's tile sign-off; `scripts/check_metal_rules.py`, `runs/metal_rules_01.rst` |
| tile cells | about 24,000 (limit 72,000) | 25,297 synthesized | round 22's tile sign-off |
| tile utilization at floorplan | 58% of the L | 58.0% | `runs/tile_place_01.rst` |
| SLVT share | at most 35% a level | tile 13.9%, top 18.9% of its own cells, 14.5% with the tiles | `scripts/check_slvt.py`, round 22 |
| whole design | about 205,000 instances | 265,386 standard cells and 3 SRAMs, no fillers, taps or decaps; 213,651 cells in the sign-off's count of all levels | `scripts/check_slvt.py` and the top's sign-off, round 22 |
| tile scan chains | 8, within one flop | 498 and 499, shift simulation passes | `scripts/scan_shift.py`, round 22 |
| top scan chains | 32, within 1% | 1,191 to 1,193 flops (0.17%), shift simulation passes | `scripts/scan_shift.py`, round 22 |
| top cells of its own | 23,000 planned (limit 39,000) | 23,298 synthesized, 32,738 placed | round 22's top sign-off |
| top floorplan (fences, channels, L) | every fenced cell in its pocket, channels at most 10 um | pass, channels 5.346 um | `scripts/check_top_floorplan.py`, round 22 |
| top setup and hold, every mode | 0 ps or better | setup +2.8 ps (SS); hold -11.7 ps (FF, 8 endpoints, every mode); flat: hold -29.5 ps (FF), -31.2 ps in shift | round 22's top sign-off, `scripts/flat_timing.py` |
| top routing | no violation | global route 16 overflow (M6); 317 router violations after eight iterations; sign-off: 116 routing shorts, 28 LVS shorts, 7 DRC markers in two rules; over the whole GDS 9,418 markers of the manual's M2 to M7 rules (9,357 M3 tip-to-side at the supply stacks' landings, a class that the stock block `gcd` breaks too; 61 at the router's violations) | round 22's top sign-off; `scripts/check_metal_rules.py`, `runs/metal_rules_01.rst` |
| top IR drop | 2.0% | 2.14% (VDD), 1.81% (VSS) (estimates) | round 22's top sign-off |
| top spine cuts | within the track budget | 234, 428, 420 and 414 nets against 583 | `scripts/check_spine_cuts.py`, round 22 |

The tile's Liberty views and the top's figures rest on the SRAMs' typical
views and abstract models, so the top's timing, power and IR drop are
estimates.

## Open items

Every miss of round 22's top sign-off is a row of `signoff/pending`, with
its figure. In short:

- Hold at FF: -11.7 ps on 8 endpoints in every mode, worst into the
  lockup latch `scan_lockup_10_0`. The global route repairs setup only,
  and the threshold ECO's hold swaps stopped at -19.4 ps in the flow's
  view. Flat timing misses by 29.5 ps at FF into `scan_lockup_8_1`, a
  path that sign-off with the tile's views does not see, and by 31.2 ps
  in shift from `scan_en`.
- Routing: 317 router violations after eight detailed-route iterations,
  152 in the spine (about 100 at x = 320 to 340 um, as in every round
  since 17) and 98 at the spine's edge of P3 at x = 400 to 420 um on the
  spy buffer wrapper's nets, beside the spine stacks of a VSS strap at
  x = 338.3 um and a VDD strap at x = 408.5 um. The continued route left
  415, and a mend that took off those two straps' stacks and rerouted the
  190 nets named in the violations left 1,896 (`runs/top_route_15.rst`);
  neither is used. Sign-off counts 116 routing shorts, 28
  LVS shorts (VDD and VSS among them) and 7 DRC markers (M4 and V4
  spacing) at them.
- Metal rules over each whole GDS (`scripts/check_metal_rules.py`,
  `runs/metal_rules_01.rst`): the top's GDS has 9,418 markers and the
  tile's 990. Of the top's, 61 lie at the router's violations, among them
  M7 "bends" at (289.856, 24.805) and (322.304, 24.805) um, where the
  signal wires of `spy_window_rdata[7]` and `[3]` run into the end of a
  VDD strap (shorts), an M5 bend at (192.960, 70.443) um where
  `tile_rst_n[1]` overlaps a VDD fill shape, and M2 and M3 gaps of 8 to
  14 nm in the spine at x = 252 to 457 um. These 61 are misses. The
  other 9,357, and all the tile's, are M3 tip-to-side gaps of 18 to 24 nm
  (the manual's limit is 25 nm) between the 34 nm ends of the supply
  stacks' M3 landing shapes and signal wires: the router's end-of-line
  rule covers only ends under 25 nm. The flow's stock example block `gcd`,
  built with the flow's defaults, has 8 markers of the same kind (21 nm)
  and no router violation, so this class is one that stock blocks break
  too, and meets the DRC target.
- 132 pins over the slew limit at SS (0.634 ns at most), on the columns'
  broadcast nets.
- Static drop on VDD 2.14% against 2% at a hold buffer in the spine (an
  estimate); the cause was not traced.

- `signoff` cannot serve the L-shaped tile in two checks (placement
  padding and macro overlap compare the tile's bounding box), and cannot
  take the tiles' scan inputs under `[[inserted]]`, so equiv and rtl fail
  their `macros` item on those 64 pins. These rows start with 'tool:'.
  `scripts/check_l_overlap.py` stands in for the first two and the scan
  shift simulation for the scan pins. The other five items of equiv and
  rtl (ports, outputs, and the registers' next states, clocks and
  resets) pass on round 22's final netlist.
- `signoff`'s drc reads a sample of 10 um windows of a large die (173 of
  the top's 864), and the flow's deck it runs reports no M2 or M3 gap
  between a wire's end and another's side: on drawn cases it missed every
  M2 and M3 case of S.1 to S.5. The faults above lie outside the default
  windows. This row starts with 'tool:'; `scripts/check_metal_rules.py`
  stands in for the spacing and bend rules of M2 to M7 over the whole die.
  Nothing stands in for the deck's other rules (M1, vias, widths, areas,
  M8 and M9) outside the windows.
- `signoff` does not judge reset-domain crossings. `scripts/check_reset_paths.py`
  stands in for the rule that no strobe, clock-gate enable, SRAM control or
  register without reset takes the asynchronously asserted core reset
  through logic. It reads the RTL, not the netlist.
- One top mutant survives round 22's draw (29 of 30 and 20 of 20 caught):
  24 (`rtl/common/adt_reset_sync.sv` line 23, `test_mode` stuck at 1 in
  the condition that feeds `u_control.u_test_reset`'s synchronized reset)
  can show only when a BIST run ends within two `clk` cycles after
  `trst_n` rises, and no port tells
  the end of a run to the cycle, so no bench catches it. This rests on
  reasoning and was not proved formally.
- Five tile mutants survive (27 of 30 and 18 of 20 caught, round 22's
  tile sign-off), and none can change a top port in a legal input
  sequence, so no test was added. Survivors 24 and 103 (`last_stage1` and
  the requantizer's `start` without their reset) differ only for one edge
  at the start of a tile reset, and the top's synchronizer holds the
  tile's reset for at least two. Survivor 17 (hidden byte 31 written
  whenever the byte count is 15) is read only at tile cycle 169, after
  pass 1 has written the same value at 157. Survivor 102 (embedding byte 8
  written without `product_valid`) needs a core reset at the end of tile
  cycle 183, and every later distance stream rewrites the byte before it
  reads it. Survivor 28 (one feature row's clock gate on the inverted
  clock) loads the same beat half a cycle early, and the frame parity
  never writes and reads one half in the same cycle. Each mutant was
  applied by hand and the bench passes on it. Shadow copies of the mutated
  registers in probe simulations, with a core reset at each of the 212
  frame cycles, differed from the real ones only at cycles where nothing
  reads them. A k-induction proof of 24 and 103 under the top's reset
  timing was run in a scratch copy, outside the repository. 17, 102 and
  28 rest on reasoning and simulation, not a proof.
- One top mutant of earlier draws (`adt_batch_table.sv`,
  `collect_valid[3]` inverted) cannot reach an output: a slot's valid bit
  is read only at frame cycle 102 + s, after a frame end has reloaded the
  register. This rests on reasoning and probe simulations, not a proof.
- `make signoff` was not run as one command. Round 22 ran its steps one
  by one from an empty build folder: `make tile-views`, `make top-views`,
  `signoff run` at each level and the own checks (`runs/top_route_14.rst`).

## Own checks

`make signoff` runs these besides `signoff run` at each level. Each was seen
to fail once on a bad input.

| check | script | state |
|---|---|---|
| no strobe, clock-gate enable, SRAM control or register without reset takes the core reset through logic | `scripts/check_reset_paths.py` (Yosys), `make reset-paths`, CI | pass on the RTL of 65fbf6d; 260 faults on the RTL before it, and a fail on a register file with the strobe's reset term put back (`make reset-paths-fault`, CI) |
| `ev_ready` low in the cycle after any edge that finds the core reset asserted (the reason for its false path) | `tests/formal/ev_ready_reset.sby` (SymbiYosys, k-induction), CI | pass; fails on a ready register that ignores the reset |
| scan shift through every chain, lengths and spread | `scripts/scan_shift.py` (Verilator) | pass on round 22: tile 498 and 499, spread 0.20%; top 1,191 to 1,193, spread 0.17% |
| no control output unknown after reset | `scripts/four_state.py` (Icarus) | pass on round 22's final netlists, tile and top |
| flat timing across both levels, each tile copy with its SPEF | `scripts/flat_timing.py`, `flat_timing.tcl` (sta) | fail on round 22: setup met (+2.8 ps, SS); hold -29.5 ps (FF) into `scan_lockup_8_1`, -31.2 ps (FF, shift) from `scan_en`, -14.6 ps (SS) from `scan_in[30]` |
| SLVT share a level | `scripts/check_slvt.py` | pass on round 22: tile 13.9%, top 18.9% of its own cells, 14.5% with the tiles |
| tile utilization, keep-outs, pins, layers, chains, supplies | `scripts/check_floorplan.tcl`, CI | pass, also on round 22's final tile |
| top fences, channels, pockets, SRAM orientation, pins | `scripts/check_top_floorplan.py` | pass on round 22's placed top, channels 5.346 um |
| no top instance on a tile's L | `scripts/check_l_overlap.py` | pass on round 22's final database (0 faults) |
| track use at each spine cut, routed | `scripts/check_spine_cuts.py` | pass on round 22: 428 nets at P1 at most, budget 583 |
| clock trunk nets' global-route guides within 20 um of their pins, before the detailed route | `scripts/check_clock_trunk.py`, in `make top-grt` | pass on round 22 (0.5 um); fails on a route in which `clk_spine` detours (75.3 um outside, `runs/top_route_14.rst`) |
| the design rule manual's spacing rules of M2 and M3 by edge length, and of M4 to M7 spacing and no bend, over the whole GDS | `scripts/check_metal_rules.py`, `make metal-rules`; its test `make metal-rules-fault`, CI | fail on round 22: top 9,418 markers, tile 990 (`runs/metal_rules_01.rst`); the top's 9,357 and the tile's 990 M3 tip-to-side markers at the supply stacks' landings are a class that the stock block `gcd` breaks too (8 markers), the top's 61 at the router's violations are misses; the test fails each drawn case 1 nm inside its limit |
| bump feed points equal their generator's output | `scripts/bump_sources.py --check`, CI | pass |

BIST through the TAP on the final netlist is the `bist` run of the bench,
which `signoff` runs on the final netlist (its gatesim check), so the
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
equal the generator's output, the core reset check and its run on a broken
register file, the proof behind the `ev_ready` exception and its run on a
broken copy, then `signoff run --only lock,design,bench`, `--only coverage`
and `--only mutants` at the top, the tile's flow through placement with the
floorplan and scan check (`scripts/check_floorplan.tcl`), and `signoff run
--early` on the placed tile and on the top's synthesized netlist. It takes
about 12 minutes.

Other targets:

| target | does |
|---|---|
| `make tile-place`, `make top-place` | each level through placement (the top's with its scan chains stitched) |
| `make tile-final`, `make tile-views` | the routed tile and GDS, then its LEF, Liberty at SS, TT and FF (one corner a session) and chain file |
| `make top-cts`, `make top-grt` | the top's clock tree, and its global route with repair: the clock trunk's nets are routed alone first and keep those routes, and the stage stops if a trunk net's guides stray more than 20 um |
| `make top-route`, `make top-route-more` | detailed route (eight iterations), and the route continued from the routed database (`TOP_DRT_MORE_ITER` iterations; the default, 0, passes the routed database on) |
| `make top-fill`, `make top-eco` | filler cells, and the timing ECO on the routed database: `TOP_ECO=vt` (default) swaps threshold flavours from a SPEF extracted in a session of its own, so nothing is routed again; `TOP_ECO=buffer` first repairs slew, the worst setup endpoint and hold by buffering and routes the touched nets again; `TOP_ECO=repair` is its older form; `TOP_ECO=none` passes the database on |
| `make top-final`, `make top-views` | final report and GDS with the tile's GDS copied in, then the top's LEF, Liberty at SS and FF, chain file and BIST SVF |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at each, and the own checks |
| `make views` | the hand-off views of both levels in `build/handoff` |
| `make coverage`, `make formal`, `make reset-paths` | coverage, the proof, the core reset check (and their `-fault` runs) |

`TOP_WORK=FOLDER` builds the top in another folder. Build results go to
`build/`, which may be a link to a cache folder. A stage runs again only
when its inputs' content changes (`scripts/stage.py`), so a copied work
folder or a checkout elsewhere keeps its stages. Inside a stage the flow's
own make still goes by dates, so no input of a running round may be edited.

Scripts outside the build: `flow/scripts/tile_eco_slew.tcl`, a slew ECO
on the routed tile, tried once by hand on round 15's tile at commit
3f11f36 (`runs/top_route_08.rst`), and `scripts/route_drc_summary.py`,
`scripts/congestion_summary.py` and `flow/scripts/top_gds_picture.py`,
which the run records use to sum the router's markers and the congestion
report by region and to draw the GDS.

Ways of the build that round 22 does not take stay selectable and run
only when asked for: the buffer ECO (`TOP_ECO=buffer`,
`flow/scripts/top_eco_buffer.tcl`), last run on round 21 at commit
fbc4f46 (`runs/top_route_13.rst`), its older form `TOP_ECO=repair`, and
the continued detailed route (`TOP_DRT_MORE_ITER` above 0), last run on
round 22 with the flow of commit c1483cc (`runs/top_route_14.rst`).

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
