Top route 03: the bumps as IR sources, round 7's global route again, round 8's grid
===================================================================================

Round 7 (``build/top7``) continues from its clock tree, and round 8
(``build/top8``) starts from the same synthesis with a new power grid. The
RTL is frozen at 5d98df5 and unchanged.

The bumps as sources of the IR analysis
---------------------------------------

Up to now ``signoff`` fed the top's supplies over its 21 M9 pin shapes, its
default. The specification feeds each rail at points on the M9 straps under
its bumps, a 50 um array with VDD and VSS alternating. The feed points are
written by ``scripts/bump_sources.py`` into ``signoff/adt_top_bumps.toml``,
which ``signoff/adt_top.toml`` includes; CI runs the generator with
``--check`` against the committed file, and that check was seen to fail on a
copy with one coordinate changed and on a missing file. The array stands on
the centre of the M9 strap pairs and of the M8 pairs, 17 VDD and 16 VSS
bumps over the 538 x 150 um die, and each bump feeds three points on each
strap of its rail under a 16 um pad (the pad size is the project's
assumption; the specification gives none).

``signoff run --only power,ir`` on round 5's final database (``-D
top_work=build/top5r``, configuration of commit 4be95dc) with these sources::

    PASS  power        5 of 5 items passed, 271 s
    fail drop/VDD: 9.3193 % (at most 2), 65.2 mV at u_control/u_centroid/u_sram (281.168, 92.064)
    fail drop/VSS: 6.6134 % (at most 2), 46.3 mV at u_control/u_spy/u_sram (412.204, 52.032)

against 7.85% and 4.79% with the M9 pin shapes. ``signoff`` notes that the
SRAMs' power is only what Liberty and ``power.macro_mw`` state, so these
figures are estimates.

Reading ``ir/VDD.current.csv``: each SRAM's current enters the grid at one
node, runs along its 0.12 um M5 straps to the single M6 pair that the SRAM
grid gave it, and leaves through one M7 strap: 7.13 mA through one M6 to M7
via and the 6.25 um of M7 above it at the centroid SRAM. Away from the
SRAMs the standard cells read up to 15.2 mV (VDD) and 20.3 mV (VSS), that
is 2.2% and 2.9%, carried on 1.6 um M8 and M9 straps 25 um apart.

Trials on copies of round 5's final database, each with straps added by
``pdngen`` (signal wires left as they were, so these databases serve the IR
analysis only), each judged by the same ``signoff run --only power,ir``
(``build/ir_exp*``, scripts beside each):

=================================================  =========  =========
straps added                                       VDD        VSS
=================================================  =========  =========
none (round 5 as built)                            9.32%      6.61%
M7 every 2.7 um over the SRAMs                     4.09%      4.69%
and M8, M9 pairs meant every 6.25 um (see below)   2.97%      4.69%
and M6 pairs every 10 um over the SRAMs            1.82%      3.17%
=================================================  =========  =========

Reading back the third trial's database, ``pdngen`` had laid only part of
the denser M8 and M9 straps among the routed wires: 41 more M9 straps of
VDD but 2 of VSS, and M8 alike. The VSS figures of the last two rows
therefore hold the old 25 um mesh, and the VSS drop of the standard cells
stayed at 20.3 mV near the weight SRAM in every trial, where the region's
current crowds into the one VSS strap that carries the feed points. Round
8's floorplan builds the whole grid before any signal wire; its drop is
not measured yet.

A fourth trial fed every strap of each rail under the pad (the generator's
form for round 8's grid) and stopped, correctly, on the straps that the
third trial had not laid::

    error drop/VDD: power.sources: ['M9', 120.046, 17.28] lies on no wire of VDD

Round 7's global route, run again
---------------------------------

Round 7's first repair after global route (``runs/top_route_02.rst``) ran
past 1,200 iterations without improving the worst slack and was stopped. The
step now bounds it, and writes the ten worst paths before and after the
repair (``5_1_grt_paths_*.rpt``). A first bound, ``-max_passes 200``, did
not stop it (the repair went past iteration 500): it bounds the passes on
each endpoint. The bound is ``-max_iterations 300`` (commit 21f7248), and
the stage ran again from round 7's clock tree, from a worktree of the
commit with round 7's power grid (commit 4be95dc with 21f7248's change applied), so
that the earlier stages stayed current::

    Total          4712416        960515           20.38%             9 /  1 / 381
    worst slack max -622.61
    worst slack min -63.71
    [INFO RSZ-0038] Inserted 879 buffers in 427 nets.
    Total          4712416        978319           20.76%            10 /  1 / 468
    [INFO RSZ-0094] Found 411 endpoints with setup violations.
    [INFO RSZ-0045] Inserted 88 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 834 instances: 116 up, 0 up match, 0 down, 718 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 52 hold buffers.
    Total          4712416        985554           20.91%            13 /  1 / 777
    worst slack max -238.97
    worst slack min -14.43

The repair took setup from -622.6 ps to -239.0 ps and hold from -63.7 ps to
-14.4 ps, and the overflow grew from 381 to 777 (M6 480, M2 151, M4 136).
With that overflow and that slack round 7 was not taken on to detailed
routing.

The worst path before the repair started at a column's collection flop
(``g_column[3].u_column/chain_out[24]``), whose ``SDFHx1`` drove 68 fF
(887 ps of slew), and ``repair_design`` mended it. After the repair the
worst path is a register read across half the die, in one cycle::

    u_control/u_regfile/address_q[3]$_DFF_P_/CLK (P2)      621.1
    u_bias_bank/wire485/Y (P0)                              983.7   +234.5
    u_bias_bank/_5833_/Y (read multiplexer in P0)          1263.7
    u_control/u_regfile/_812_/Y (back in P2)               1605.7   +235.5
    u_control/u_regfile/core_rdata[0]$_SDFF_PP0_/D         1732.2
    slack                                                  -239.0

The register file captures the address, the next cycle carries the request
out, and ``finish`` clocks ``rdata_q`` at its end (``adt_regfile.sv``,
ACCESS and ACKNOWLEDGE), so the bias bank's read, from the register file in
P2 to the bias entries in P0 and back, has one period; its two crossings of
the spine take 470 ps of wire. This is not a multicycle path in the RTL as
it stands: the fix is in the RTL (a registered read in P0 and one more
cycle before ``finish`` for bias reads), which the frozen RTL allows with
this report as its reason. It is not made yet.

Checks on round 7's global-routed database
------------------------------------------

Four checks that need no wires were run on a copy of round 7's
``5_1_grt.odb`` with the final step's net renaming applied
(``build/top7grt``; ``signoff run --only ...``, configuration of commit
88ae04e):

- placement: the taps now pass (round 5: 414 cells up to 30.078 um from a
  tap); the L-shaped tiles' padding fails as before (a 'tool:' row).
- gatesim: every run passes on the final netlist, the BIST run too, which
  failed on round 5's after the bench's functional ``scan_en`` pulse
  (design review S7). ``signoff`` then asked for the pending row of that
  miss to go, as for the taps' row; both rows are removed.
- structure: pass, 67 listed latches (the lockup latches).
- crossings: pass, 12 items.

These checks read the netlist and placement of the global-routed database;
no final database of round 7 exists, and none has been checked. The
bench's 'final netlist' here is round 7's netlist after global route.

Where the spine overflows
-------------------------

``flow/scripts/top_picture.py`` now takes a global-route congestion report
and draws its overflowed cells over the placed top: red where the layer has
capacity, magenta where it has none. Each picture here is drawn from
``congestion.rpt`` as the global-route step left it: the step names other
files for the incremental routes after its repairs, but the router wrote
``congestion.rpt`` again at the last of them (its date is the step's end),
so the pictures and the counts below show the congestion after the repair,
not after the first route. Round 7 (595 cells):

.. image:: img/top_route_03_r7_congestion.png

Almost all overflow is horizontal and in the spine (``scripts/congestion_summary.py``):
393 in cells with capacity and 286 in cells without. The heaviest place is
the spine under column 1's broadcast pins, x = 220 to 270 um, just west of
P2, where the router also ran horizontal guides over tile 1 and tile 5 at
zero capacity (the magenta bars); the other columns show the same pattern
at their pin fields, more lightly.

Two readings of that place, from ``5_1_grt.odb`` and ``route.guide``:

- Nets that cross the spine band at a given x (guides on M2, M4 or M6
  spanning it): 395 at x = 192 um (P1's east edge), 418 at 215, 399 to 431
  from 235 to 262, 315 at 269 (the channel), 418 at 380 and 404 at 400 um.
  That is within the plan's 440 tracks after the adjustment at every x, so
  the spine as a whole is not over its budget.
- Cells in the spine: 839 cells (187 um2, 37% of the band) at x = 220 to
  270 um, 613 of them ``g_column[1]``; 166 cells (7%) at 160 to 210 and 279
  (10%) at 300 to 350. Column 1's logic stands under its pins as planned
  (stage B at 236 to 266 um, the event pipeline at 221 to 230 um, the
  result chain at 210 to 220 um), and the other columns' alike (column 2:
  346 to 401 um).

So the overflow is local: each column's pin field holds its stage B and
event flops, their scan and clock nets and the vertical stubs to both
tiles, and the through traffic of the spine passes over the same cells; at
column 1 the traffic to and from P2 adds to it. Of the 777 after the
repair, 480 is on M6, 151 on M2 and 136 on M4.

The nets with horizontal guides in column 1's pin field (x = 235 to 266 um
across the spine band, 31 x 10 um), each by where its pins lie (a tile pin
counted where it stands, a cell at its centre):

======================================  =====  ====================================
nets                                    count  guide length in the field, M2/M4/M6
======================================  =====  ====================================
a pin in the field and others beyond     511   5,274 / 5,694 / 3,669 um
all pins in the field, no tile pin       235   1,411 / 408 / 201 um
stage B to the tiles' pins (all local)   212   266 / 289 / 37 um
no pin in the field                       41   553 / 716 / 485 um
======================================  =====  ====================================

The first group is most of the demand: 284 of its nets are the repair's
and buffering's unnamed nets (``netN``), 57 are ``centroid_a``, 106 are
column 1's own logic with loads beyond the field, 24 are the weight SRAM's
(``u_control/u_weight``) and 16 the register window's address and
data; 8 clock nets come on top of the table. The field's tracks are about 640 on M2, M4 and M6 together before the
router's 15% adjustment and the rails; the horizontal guides in it add up to
about 19,300 um, 620 tracks' worth over its 31 um. The stage B stubs to the
tiles take little. Which of the unnamed nets are the broadcast's buffered
segments was not traced here; that, and keeping the column logic whose
loads lie beyond the field out of it, are the next round's work.

Round 8: round 7 with a new power grid
--------------------------------------

Round 8 (``build/top8``, commit ebe9b79) starts from round 7's synthesis
(its stage copied, the same hash) with the grid of ``flow/scripts/top_pdn.tcl`` that the IR trials called for.
Its first form, four sets of M8 and M9 straps at 25 um each 6.25 um from
the last, stopped on ``PDN-0175`` (a pitch under twice the width and
spacing) when written as one pattern; as four patterns ``pdngen`` laid the
VDD straps of two of the three added sets and none of their VSS straps,
without a warning, where the other net's strap stood 1.05 um away. Reading the straps back
(``openroad`` on ``2_floorplan.odb``) found it. The grid that stands has
1.6 um straps of VSS and VDD alternating every 3.125 um on M8 and M9 (83
VSS and 82 VDD straps on M9, read back), and over the SRAMs M6 pairs every
10 um (none over the spine) and M7 straps every 2.7 um. The bump feed
points follow it: each bump feeds every strap of its rail under the pad,
two for most bumps.

=====================================  =================  =================
stage                                  round 7            round 8
=====================================  =================  =================
after the tree, setup / hold           -7.7 / +8.6 ps     -6.9 / +8.9 ps
hold buffers after the tree            4,253              3,172
global route overflow                  381                441
before the repair, setup / hold        -622.6 / -63.7 ps  -662.9 / +1.4 ps
after repair_design, overflow          468                588
after the repair, setup / hold         -239.0 / -14.4 ps  -419.7 / +9.2 ps
after the repair, overflow             777                597
overflow on M6 / M2 / M4               480 / 151 / 136    342 / 155 / 89
=====================================  =================  =================

.. image:: img/top_route_03_r8_congestion.png

Round 8's congestion lies where round 7's did, with less at column 1's
pin field and more at the weight SRAM's ends in P1, where its new M6 and M7
straps take tracks. Its worst paths after the repair are all the bias read
(``core_rdata[1]``, -419.7 ps), which the RTL change of round 9 registers.
Round 8 was not routed in detail.

The ECO stage, tried on round 5's routed database
-------------------------------------------------

``flow/scripts/top_eco.tcl`` had never run. It was run by hand through the
flow's ``run`` target on a copy of round 5's ``5_route.odb`` (``build/eco_test``,
twelve threads, one detailed-route iteration), to find its faults before a
routed round needs it. What each try found:

1. The extraction and the SPEF read warned ``STA-1652`` on the clock
   tree's nets: a SPEF names a net's inner nodes ``NET:N``, and where a
   cell has the net's name the reader takes the node for that cell's pin.
   The stage now renames such nets first, as the final step does (425 on
   round 5). With that, its slack with extracted parasitics equals
   sign-off's on the same database::

       top eco: before the repair, with extracted parasitics
       worst slack max -937.3
       worst slack min -245.1
       tns max -156070.5

2. The repair, with the router's incremental mode on and the detailed
   router's layers set, stopped on ``RSZ-0074`` (net
   ``u_event_input/slots_used[0]``, "found route to 1 pins, expected 5").
   With the global-route stage's layers, the same.
3. A full ``global_route`` first routed no net at all: every net of a
   routed database has wires (``Routed nets: 0``).
4. Without the router touched, the repair crashed in
   ``makeBufferedNetGroute``, from a buffer-removal move: with parasitics
   from a SPEF it builds its trees from global routes. With the
   estimator's source set back to placement (``est::set_parasitics_src``),
   the same crash.
5. With sizing, pin and Vt swaps only, it crashed in the router's callback
   on the first resized cell (``GRouteDbCbk::instItermsDirty``).
6. With round 5's guides read back (``read_guides``) before the incremental
   route, it stopped on ``RSZ-0074`` again, on ``net378``, whose guide
   starts at (39.33, 94.62) um while its driver's pin now stands at (38.5,
   93.2) um: round 5's guides were written by the flow's own step, before
   the project's global-route step existed, and no longer match its
   database.

The stage stands in form 6: it reads back the guides that the project's
global-route step writes at its very end, after its repair, which a routed
round will show. The steps after the repair have not run on any database.

Round 9: the RTL changes after the freeze
-----------------------------------------

Round 9 (``build/top9``, commit cf66208's RTL with round 8's grid) starts
from synthesis. Its RTL registers the bias and threshold reads in their
banks and the batch-table write in P0 (specification, RTL freeze; design
review S10). Before the layout, ``signoff run --only lock,design,bench``,
``--only coverage`` and ``--only mutants`` at the top passed on that RTL:
latency 539 cycles, frame 212, BIST 6,611 cycles, coverage 100% of lines
and branches, and the same single survivor as before (``collect_valid[3]``
of the batch table).

=====================================  =================  =================  =================
stage                                  round 7            round 8            round 9
=====================================  =================  =================  =================
after the tree, setup / hold           -7.7 / +8.6 ps     -6.9 / +8.9 ps     -2.4 / +8.4 ps
hold buffers after the tree            4,253              3,172              3,551
global route overflow                  381                441                735
before the repair, setup / hold        -622.6 / -63.7 ps  -662.9 / +1.4 ps   -493.2 / -43.3 ps
after repair_design, overflow          468                588                905
after the repair, setup / hold         -239.0 / -14.4 ps  -419.7 / +9.2 ps   -213.8 / +9.0 ps
after the repair, overflow             777                597                945
=====================================  =================  =================  =================

The two paths that the RTL changed no longer appear among the ten worst.
The worst is now the bias header, from the sequencer's tag register in P1
through the bias bank's header multiplexer in P0 and back to stage A in
P1, in one cycle (-213.8 ps), with an ``OAI22x1`` in P0 driving 60 fF at
640 ps of slew::

    u_sequencer/sram_tag[4]$_DFF_P_/CLK (P1)      590.9
    u_bias_bank/_3389_/Y (P0)                     996.2   +249.0
    u_bias_bank/_5068_/Y (OAI22x1, 60.1 fF)      1360.0
    u_sequencer/_0768_/Y (back in P1)            1657.5   +297.5
    u_sequencer/weight_a[106]$_DFF_P_/D          1660.8
    slack                                        -213.8

Its overflow is higher than round 8's, and a new part of it lies over the
weight SRAM's side in P1, where round 8's grid laid M6 pairs every 10 um
and M7 straps every 2.7 um over the SRAM:

.. image:: img/top_route_03_r9_congestion.png

Round 10 (``build/top10``, commit ee4895d) was to halve that density over
the weight SRAM only, from round 9's synthesis (its stage copied). It did
not stay so: the RTL change of round 11 was made while round 10 ran, and
the flow's own make, which goes by dates inside a stage, synthesized again
with the new RTL under round 10's global-placement stage, with round 9's
synthesis hash still in its stamp. Its netlist came out equal to round 11's
(``cmp``), and so did its clock tree (-3.02 ps, +8.60 ps, 1,958 hold
buffers in both); it was stopped as a duplicate. The README now warns
against editing a running round's inputs.

Round 11: the bias header registered, and the weight SRAM's straps halved
--------------------------------------------------------------------------

Round 11 (``build/top11``, commit 463ee59) has the RTL that registers the
bias header in P0, the group named a cycle ahead (specification, RTL
freeze), and round 10's grid. Before the layout, ``signoff run --only
lock,design,bench``, ``--only coverage`` and ``--only mutants`` passed on
that RTL (latency 539, frame 212, BIST 6,611, 100% of lines and branches,
the same survivor). Synthesis gave 23,218 cells of the top's own (round 9:
22,979), 6,299 of them flops and latches (6,171).

=====================================  =================  =================
stage                                  round 9            round 11
=====================================  =================  =================
after the tree, setup / hold           -2.4 / +8.4 ps     -3.0 / +8.6 ps
hold buffers after the tree            3,551              1,958
global route overflow                  735                674
before the repair, setup / hold        -493.2 / -43.3 ps  -585.3 / -105.1 ps
after repair_design, overflow          905                743
after the repair, setup / hold         -213.8 / +9.0 ps   -39.9 / +5.6 ps
after the repair, overflow             945                800
overflow on M6 / M2 / M4               556 / 188 / 176    441 / 177 / 165
=====================================  =================  =================

.. image:: img/top_route_03_r11_congestion.png

Drawn, as the others, from the report after the repair (a first drawing
during the repair showed the first route's report). With the weight SRAM's
straps halved, the overflow over its side in P1 is
nearly gone; what remains lies at the columns' pin fields in the spine, as
in rounds 7 and 8. Before the repair, the worst paths are the sequencer's
frame cycle in P1 into the slot logic in P0 (-585.3 ps) and a weight
broadcast bit from stage A to column 3's stage B (-566.1 ps); the repair
after global route buffers such paths (in round 9 neither was among the
ten worst after it).

After the repair (794 buffers from ``repair_design``, 55 for setup, 715
cells resized, 162 hold buffers), round 11 stands at -39.9 ps setup and
+5.6 ps hold with global-route parasitics, the best of any round at this
stage (round 7: -239.0 ps). Its worst paths are the bias writes, from the
register file's address in P2 to the bias bank's entry clock gates in P0
(-39.9 ps, ``g_entry[45].u_gate/u_icg``), and the core reset's release
to ``ev_ready`` and the weight staging register (-39.4 and -37.9 ps). The
overflow, 800, is still too high to route on, so round 11 was not taken to
detailed routing either.
