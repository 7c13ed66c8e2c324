Top route 05: the pockets' placement, round 13
==============================================

Round 13 starts from round 12b's floorplan (RTL of 463ee59, round 10's
power grid, the tile signed off at commit 296929d) in ``build/top13``, with
two faults of the placement mended and the global route's setting of round
12 (variant A). Its stages ran at commit bfeffcc from a worktree of that
commit, as ``make top-grt`` and on; the flow's own make synthesized again by
file dates inside the global-placement stage, with the same inputs.

Where P1's cells went
---------------------

Round 12b's detailed route left 4,680 of its 7,595 violations in P1, east
of the weight SRAM, in x 154 to 161 um and at both ends of its pin edge:
y 30 to 42 and 108 to 121 um (``runs/top_route_04.rst``). The cells there
belonged to ``u_control/u_weight``, the SRAM's own wrapper (stage A's flops
and the write path). A scratch count of cell area in bins of 4 x 10 um
(``3_5_place_dp.odb`` of round 12b) read 85 to 91% of the sites taken at
both ends of the pin edge and almost nothing between them, though the
SRAM's 269 pins are spread evenly over its 84 um edge, and P1 holds only
238 um2 of cells on about 3,400 um2 of rows.

The same count on the global placement (``3_3_place_gp.odb``) showed the
cause: the global placer had spread P1's cells over the SRAM itself. For
the cells of a fence it takes every site of the region's box as free and
counts only the fixed cells of the fence's own group, and the SRAMs were in
no group. The legalizer then found no site for some of them, and its rule
for a fence is all or nothing: once one cell of a group finds no site, it
unplaces the group and places it again from the corners of its region.
That is what stood at both ends of the pin edge. The same held, less
visibly, in P3, where round 12b's logic stood packed against the spy
SRAM's pin edge.

Two changes mend it:

- ``flow/scripts/top_gpl_l.tcl``: each SRAM joins the group of the fence
  that holds it for global placement alone, and
  ``flow/scripts/top_gpl_release.tcl`` takes it out again. A first try
  with placement blockages over each stretch of a region without rows
  (commit 9e518b4) failed on another limit of the placer: it counts every
  blockage against every fence's free area (the register port's south
  end read -4.0% utilization, P3 81.2% against 35.5%). With the SRAMs in
  their groups the placer reads P1 at 7.4%, P2 at 4.9% and P3 at 38.2%,
  each region less its own SRAM (commit f8f6797).
- ``flow/scripts/top_detail_place.tcl``: global placement and the
  repair after it still leave some of a fence's cells where its region has
  no row, mostly repeaters on nets that cross an SRAM (469 of P1's 2,063
  cells). Each such cell is moved first to the nearest point of a row of
  its region, so that the legalizer never falls back on its corner
  placement: 1,224 cells in all, 3,291 um, at most 19 um (commit bfeffcc).

The first change alone was run as far as legalization, and P1 again stood
at both ends of the SRAM (96% of the sites taken); with both, the count of
cell area along the pin edge reads 27 to 72% over the whole edge.

.. image:: img/top_route_05_place_r12b.png

.. image:: img/top_route_05_place_r13.png

(round 12b above, round 13 below: ``top_picture.py`` on ``3_place.odb``.
P1's cells now stand along the weight SRAM's pin edge, and P3's spread
over the pocket instead of against the spy SRAM.)

The spine's global route
------------------------

The global route keeps 15% of M2's tracks back and none of M4's and M6's,
round 12's variant A (``flow/scripts/top_grt_layers.tcl``, commit
da4ee48): round 12 with that setting overflowed 26 times after the first
route and 33 after the repair, against round 11's 674 and 800 with 15%
on every layer, and round 12b's spine violations, with 5% on M2, lay on M2
to M4 around the cells' pins (``runs/top_route_04.rst``).

=======================================  ===========  ==============  =============
global route                             round 12     round 12b       round 13
=======================================  ===========  ==============  =============
adjustment M2 / M4 / M6                  15 / 0 / 0   5 / 0 / 0       15 / 0 / 0
after the tree, setup / hold (ps)        -3.0 / +8.6  -3.0 / +8.6     +0.5 / +8.6
overflow after the first route           26           4               95 (M6 90)
before the repair, setup / hold (ps)     -479.4/-1.7  -474.8 / -2.8   -678.9 / -62.3
overflow after ``repair_design``         28           3               92
overflow after the repair                33           3               190 (M2 59, M4 25, M6 105)
after the repair, setup / hold (ps)      -0.7 / -1.5  -15.6 / +9.3    -94.7 / +4.5
=======================================  ===========  ==============  =============

(rounds 12 and 12b start from round 11's tree.)

Round 13's worst paths before the repair ran into the clock gates of the
threshold bank and of the batch table in P3 (-303.5 ps at the repair's
start), whose cells the placer now spreads over the whole pocket, less the
spy SRAM, instead of packing them against it. ``repair_timing`` ended at
-62.2 ps on seven endpoints (the batch table's clock gates, written from
P0), and the 104 hold buffers after it and their legalization left -94.7
ps. Its buffers and resized cells on the centroid's broadcast from P2
westwards put 94 of the 118 overflowed gcells into the stage B field of
column 1 (x 240 to 260 um), where the repair's report names
``centroid_a`` and ``g_column[1]`` nets; 21 lie where no horizontal track
exists (the die's south margin under P2 and the lower tiles' edge).

.. image:: img/top_route_05_r13_congestion.png

(red: overflow after the repair; magenta: overflow where the gcell has no
capacity; red marks along the spine are stage B's fixed cells.)

By the project's practice the detailed route waits for a global route
without overflow. Round 13 was routed in detail regardless, on cores that
the next round's tile run left free, for two reasons: the pockets' new
placement can be judged only by the detailed router, since the global
route had not shown P1's trouble at all in round 12b, and the ECO stage
can be taken to its end only on a routed database. The overflow in column
1's stage B field is expected to leave violations there.

Detailed route
--------------

``make top-route TOP_WORK=build/top13`` at commit 7f5bc29 (branch
``round13``), 12 threads, eight passes after the first, as round 12b. The
router's violations after each pass:

=========  =======  =========  ========
pass       round 5  round 12b  round 13
=========  =======  =========  ========
0          22,538   33,479     26,233
1          9,031    18,076     11,783
2          7,837    16,259     10,316
3          3,242    11,063     6,476
4          1,967    9,622      5,989
5          1,674    9,053      5,478
6          1,464    8,351      5,258
7          1,342    8,120      5,078
8          1,280    7,595      5,037
=========  =======  =========  ========

The route took 3 h 4 min (24.2 GB at most). After the last pass
(``scripts/route_drc_summary.py`` on ``5_route_drc.rpt``)::

    violations 5037
    zones: P1 3, P2 1, P3 8, other 41, spine 4984
    rules: Lef58EolKeepOut M4 858, Short M2 619, Short M4 570, Short M3 505, Lef58EolKeepOut M2 378, ...
    places (x from, zone): 240 spine 2741, 260 spine 1191, 380 spine 308, 120 spine 277, 360 spine 108,
      340 spine 100, 200 spine 85, 220 spine 85, 460 spine 61, 180 spine 16, ...

and after pass 5: P1 19, P3 25, spine 5,385. The weight SRAM's pin edge,
with 4,680 of round 12b's violations and 697 of round 5's, is clean but
for three, and the spy SRAM's for all but eight: the pockets' placement
was the cause there. What is left lies in the spine, 3,932 of it in
column 1's stage B field (x 240 to 280 um), where the global route's
repair had left its overflow, and the rest in the other columns' fields.
The spine's through traffic and stage B's registers and stubs meet in the
28 um under each column's broadcast pins.

.. image:: img/top_route_05_r13_drc.png

(black: a violation after the last pass.)

After the route
---------------

``make top-final TOP_ECO=none TOP_WORK=build/top13`` at commit 7f5bc29
passed the routed database on unchanged, and ``signoff run
signoff/adt_top.toml -D top_work=build/top13`` ran in full from that
worktree (``--out build/signoff_r13_full``, without ``--record``)::

    SIGNOFF FAIL adt_top (not signed off): 19 passed; failed: clocks, record; open: equiv, rtl,
    placement, macros, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

==============  ========  ==================================================
check           result    figure
==============  ========  ==================================================
bench           pass      10 of 10 runs
coverage        pass      100% of lines and branches
mutants         pass      29 of 30; the survivor is again
                          ``collect_valid[3]`` inverted (this round's RTL
                          is from before commit 0767181)
gatesim         pass      10 of 10 runs on the routed netlist
levels          pass      the tile's report repeated this session
crossings,      pass
structure,
sdc,
constrained,
exceptions
power           pass      55.98 mW (estimate: the SRAMs as their views
                          state)
ir              pass      1.40% (VDD), 1.65% (VSS), with the bumps as
                          sources (estimates)
slack           open      setup -320.8 ps at SS (158 of 15,313 endpoints,
                          from ``u_sequencer/weight_a[73]`` to column 3's
                          stage B, through column 1's field); scan outputs
                          -146.7 ps (``u_tile_5/scan_out[7]`` to
                          ``scan_out[15]``); hold -8.5 ps (SS) and -37.2
                          ps (FF) in func, from ``ev_data``; -73.6 ps in
                          shift (the register port into the register file)
clocks          fail      port skew: column 1's stage B registers up to
                          74.2 ps from the mean at SS against 47.1 ps (104
                          of 584); round 12b met it, and its pending row
                          had gone, so the check fails; the row is back
electrical      open      176 pins over the slew limit at SS (0.693 ns at
                          most, ``g_column[1].u_column/ev_data[56]``)
routing         open      the router's violations, 34 of 38 rules
drc             open      3 of 19 items pass; in rules that stock blocks
                          keep: M4.S.2 214, M4.AUX.3 68, V4.S.1-2-3 67,
                          M5.S.2 48, M4.S.1 36, M6.S.1 36 and others, in
                          the stage B fields
lvs             open      78 shorts (round 12b: 164), VDD to VSS among
                          them
placement,      open      the tool rows, tried again with signoff 1.6d:
macros, equiv,            the same 8 tiles' padding, 79,931 bounding-box
rtl                       overlaps, the tiles' 64 scan inputs; rtl leaves
                          4 of 6,288 registers undecided
record          fail      the figures differ from those recorded for round
                          5 (no ``--record``)
==============  ========  ==================================================

The round's timing and slew misses follow its router violations: the
worst setup path runs a weight bit through column 1's field to column 3,
and the slew and port-skew misses sit on nets and clock wires in that
field. ``scripts/check_spine_cuts.py`` on the final database reads 211,
436, 410 and 405 nets at the four cuts against a budget of 583 (no
tracks held back on M4 and M6 now). ``scripts/scan_shift.py`` on the
routed netlist: 32 chains of 1,191 to 1,193 flops shift as listed, spread
2 (0.17%).

The timing ECO on round 13
--------------------------

``make top-final TOP_ECO=repair`` ran on a copy (``build/top13e``) beside
the sign-off run. Its extraction gave sign-off's figure before the repair
(setup -320.8 ps, hold -13.0 ps at its two loaded corners), and the repair
reached -35.0 ps (estimates on the changed nets) in 42 s; with the shift
mode's hold checks lifted in, hold read -73.6 ps, as sign-off's shift
mode, before the hold repair. 770 cells were added and 2,244 nets were
to be routed again. The step was stopped in its detailed route, which
would have had to work through round 13's 5,037 violations as well, to
free its cores for round 14's detailed route (``runs/top_route_06.rst``).

The timing ECO, tried on round 12b
----------------------------------

The ECO stage (``flow/scripts/top_eco.tcl``) had never run past its
repair. It was tried on a copy of round 12b's routed database
(``build/eco_r12b_trial``) with scratch copies of the script that stop
before the detailed route:

- As committed (the global-route stage's guides read back, then
  ``global_route -start_incremental``): the repair stopped at its 31st
  iteration with ``[ERROR RSZ-0074] Failed to build tree from global
  routes for pin 'u_bias_bank/wire462/Y' and net 'u_bias_bank/net461' ...:
  found route to 2 pins, expected 6``.
- A fresh ``global_route`` of the whole database in place of the guides:
  RSZ-0074 at the 94th iteration, on ``u_bias_bank/_1682_`` (1 of 10
  pins).
- The guides, and ``estimate_parasitics -placement`` before the SPEF is
  read again: RSZ-0074 at the 31st iteration, as the first.
- No global route before the repair: a crash in the first iteration
  (``grt::GlobalRouter::getPinGridPositions`` from
  ``makeBufferedNetGroute``).
- A fresh ``global_route``, then ``estimate_parasitics -global_routing``
  and the SPEF read over it: the repair ran through, setup -192.9 to
  -18.1 ps, hold -12.4 to -4.8 ps, 378 cells added, 1,827 nets to route
  again.
- As the last, with a hold repair under the shift mode's checks between
  clk and reg_clk: hold -49.1 ps before that repair and +10.0 ps after,
  631 cells added, 2,380 nets to route again.

With the extracted parasitics alone, the resizer builds the trees of the
nets that it changes from global routes that it then no longer keeps in
step with its own changes. With the global route's estimates set first and
the extracted values read over them, it keeps them in step. The figures
after the repair rest on estimates for the changed nets, and round 12b's
database still holds 7,595 router violations, so they show only that the
repair runs; the detailed route, fill and extraction that follow were not
run there.

The shift mode's hold misses of round 12b (-49.1 ps at SS, 62 endpoints,
from the register port's held write data into the register file) lie
between clk and reg_clk, whose hold checks the flow's constraints lift
since the clocks are asynchronous in operation; in shift the tester drives
both in phase. With the two exceptions lifted, the timer checks these
paths at the clocks' common edge (it warns that the two clocks have no
common period) and gives the same -49.1 ps as sign-off's shift mode. The
ECO now repairs hold once more with the exceptions lifted and sets them
again (commit 4d88284).

The batch-table write
---------------------

Round 13's worst paths after the global route's repair, and round 12b's
second worst at sign-off, run from the event input's slot and write
registers in P0 to the batch table's clock gates in P3: 420 ps of wire in
two repeaters, and an enable checked against the gate's clock, which
arrives 240 ps ahead of the registers' (649 ps at the launching register,
411 ps at the gate, at SS). Registering the write in P0 (commit cf66208)
left the wire in the cycle. The table now registers the write where it
stands, before the slot selects a gate (``rtl/top/adt_batch_table.sv``,
commit 0767181, RTL after the freeze with this reason in the
specification): the write lands at frame cycle LAST_START + 2 = 206 at the
latest, before the frame end at cycle 211, and the table counts as busy
while it is on its way. ``signoff run signoff/adt_top.toml --only
lock,design,bench,coverage,mutants``::

    PASS  bench        10 of 10 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 557 s
    figures: bench_latency_cycles=539 bench_frame_cycles=212 bench_bist_cycles=6611

(lines 707 of 707, branches 297 of 297; mutants 30 of 30 and 20 of 20 in
a new draw, since the RTL changed). Round 13 was synthesized before the
change and does not carry it.

The scan inputs outside shift
-----------------------------

Round 12b's worst setup path at sign-off was ``scan_in[13]`` into the
register port's scan input (-226.9 ps): 62 ps of wire, but a crossing from
clk, whose latency at the input's reference register (646 ps) the
``-ignore_clock_latency`` bound leaves in, to reg_clk. Outside shift,
scan_en is held at 0 and no scan input is captured, so the mode SDCs of
func, capture and bist now give the scan inputs' paths into reg_clk's
registers reg_clk's period as their bound (commit 71a7294, the reason
beside the constraint). ``signoff run ... --only
slack,sdc,constrained,exceptions -D top_work=build/top12b`` on round 12b::

    OPEN  slack        73 of 90 items passed, 124 s
    PASS  constrained  33 of 33 items passed, 251 s
    PASS  sdc          40 of 40 items passed, 252 s
    PASS  exceptions   3 of 3 items passed, 252 s

with the worst setup path now the batch-table write (-192.9 ps).
