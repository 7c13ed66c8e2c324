Top route 07: round 14 signed off, the ECO tried, round 15 prepared
=====================================================================

Round 14 (``runs/top_route_06.rst``) left 1,024 detailed-route violations.
This record holds its final step and full sign-off, the ECO tried on it,
the causes read from both, and the changes that round 15 carries: the
tile's own fixes, six spine straps without stacks, an RTL change after the
freeze, and the flow's margins.

Round 14: final step and sign-off
---------------------------------

``make top-final TOP_ECO=none`` on the branch ``tile-pins`` (commit
adab2e1, build folder ``build_tp/top14``) passed the routed database on
unchanged to the flow's final report and GDS (8 tile instances drawn from
the tile's GDS). ``signoff run signoff/adt_top.toml -j 4 -D
top_work=build_tp/top14`` with signoff 1.6d::

    PASS  lock, size, design, structure, grid, crossings, bench, coverage,
          power (56.03 mW), parasitics, corners, ir (1.32% VDD, 1.39% VSS),
          exceptions, constrained, clocks (44 of 44), sdc, gatesim, mutants,
          goals
    OPEN  placement   legal: padding (8), the tool row, tried again
    OPEN  macros      overlap: 79,773 overlaps, the tool row, tried again
    OPEN  equiv, rtl  macros: 64 of 2616 macro inputs differ (the tiles'
                      scan inputs), the tool rows, tried again
    OPEN  lvs         shorts: 90
    OPEN  routing     4 of 37 items passed; 390 shorts
    OPEN  drc         3 of 18 items passed; 107 markers in 15 rules (M4.S.2
                      36, M4.S.1 14, M6.S.1 10, ...), all at x = 127 to 129,
                      197 to 204, 333 and 461 to 469 um in the spine
    OPEN  electrical  slew/func/SS: 119 pins over, 0.6761 ns at most
    OPEN  slack       setup/func/SS: -0.16433 ns, 103 of 15352 endpoints;
                      output_setup/func/SS: -0.13112 ns (ev_ready);
                      hold/func/FF: -0.009165 ns; hold/shift/SS: -0.061828 ns
    FAIL  levels      adt_tile: its sign-off report says FAIL (the
                      re-pinned tile, runs/top_route_06.rst)
    FAIL  record      the figures differ from round 5's recorded ones
    SIGNOFF FAIL adt_top (not signed off): 19 passed; failed: levels, record;
    open: equiv, rtl, placement, macros, routing, drc, lvs, slack, electrical

Against round 13 (``runs/top_route_05.rst``): clocks now pass (round 13's
port skew failed on column 1's stage B field, 74.2 ps against 47.1 ps),
and the router's violations fell from 5,037 to 1,024, while LVS found 90
shorts against 78; 385 of the 448 short markers of sign-off's routing
check lie within 1.6 um of the six straps below. The timing
misses at SS in func:

=========================================================  ==========  =========
path                                                       slack (ps)  endpoints
=========================================================  ==========  =========
event input beat counter (P0) to the sequencer's stop      -164.3      103 in all
register (P1), through a glue gate beside P3                           (-4.065 ns)
core reset synchronizer (P2) to ``ev_ready``               -131.1      2
register port's held write data to the register file       -61.8       52
(shift, reg_clk to clk)
``u_threshold_bank`` row to a scan input (hold)            -8.6        2
a column 0 event register to a lockup latch (hold, FF)     -9.2        24
=========================================================  ==========  =========

With extracted parasitics at SS and the func constraints in an own STA
session (``find_timing_paths``, endpoints with negative slack, read, not
a sign-off figure), the failing endpoints fall into seven groups: the stop
register (-140 ps in that session), the BIST's weight check (-139 ps),
``ev_ready`` (-129 ps), 20 data inputs of the weight SRAM from the BIST
(-60 to -26 ps), six read-data registers of the register file (-34 to
-10 ps), the event input's ready register from ``run`` (-23 ps), and two
scan outputs of tiles 4 and 5 (-16 and -9 ps). 119 pins break the slew
limit at SS, the worst a column 1 broadcast register's input, 0.676 ns
against 0.32 ns, on a net of 354 um routed from P1's lower corner, about
twice its span.

The worst path's cells stand at x = 56 um (the beat counter), 115 to 345
um (five repeaters along the spine), 406 um (the glue AND of the engine's
state: input idle, batch table not busy, release queue empty, which the
placer put beside P3, where two of its inputs come from) and 168 um (the
stop register): about 590 um of wire in one cycle.

The ECO on round 14
-------------------

``make top-final TOP_ECO=repair`` on a copy (``build_tp/top14e``). The
repair, with extracted parasitics read for each corner::

    top eco: before the repair, with extracted parasitics
    worst slack max -164.3
    worst slack min -9.2
    tns max -4176.7
    [INFO RSZ-0094] Found 101 endpoints with setup violations.
    ... final | 3 removed | 46 resized | 12 inserted | WNS 0.000
    [INFO RSZ-0046] Found 489 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 500 hold buffers.
    top eco: with the shift mode's hold checks between clk and reg_clk
    [INFO RSZ-0046] Found 57 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 231 hold buffers.
    [INFO FLW-1145] top eco: 757 cells added, 2239 nets to route again

The incremental global route then rerouted 1,268 nets. The detailed
route's first pass counted 0 violations at 10% and 1,772,188 at 100%,
after 30 minutes at 12 threads and 25 GB::

    Completing 10% with 0 violations.
    Completing 20% with 485417 violations.
    Completing 50% with 967536 violations.
    Completing 90% with 1483502 violations.
    Completing 100% with 1772188 violations.

It was stopped there. The ECO's global route of the whole database gives
every net new guides, and the likely cause is that the router then routes
nets whose wires no longer lie in their guides; this was not confirmed.
The ECO remains open: it has not run to its end on any database.

Routing: the spine's straps
---------------------------

Of round 14's 990 router violations in the spine, 947 lie within 1.5 um
of six M7 straps (``scripts/route_drc_summary.py``'s reader, counted by
the nearest strap):

=======  =========  ==================  ==========
column   strap x    x in the tile (um)  violations
=======  =========  ==================  ==========
0        127.65     126.4               139
1        197.85     61.3                88
1        203.25     66.7                151
2        332.85     61.1                124
3        462.45     55.5                141
3        467.85     60.9                276
=======  =========  ==================  ==========

Every M7 strap drops a via stack to each of its net's rails in the spine,
one every 0.54 um, whose landing shapes block M3 to M6 over the strap's
0.544 um. These six stand where the buses enter a tile's pin field: in
columns 1 to 3 over its first 12 um east of the notch corner, where the
clock, reset, scan and result pins stand and the buses come in from the
pocket to the west; in column 0 at the field's east end, where the weight
and broadcast buses from P1 come in. No other strap has more than five.

``flow/scripts/top_spine_stacks.tcl`` removes the stacks of chosen straps
between the spine's edges (vias from M2 to M7 and their landing shapes);
the strap stays, and the neighbouring straps feed those rails.
Judged by ``signoff run --only power,ir`` on round 14's final database
with the stacks removed there:

=================================================  =========  =========
straps without stacks                              VDD drop   VSS drop
=================================================  =========  =========
none (round 14's sign-off)                         1.32%      1.39%
the six and one more at column 0's east end        1.75%      1.39%
all 14 over the first 12 um of every field         2.20%      2.12%
=================================================  =========  =========

The limit is 2%. Round 15 clears the six (``top_pdn.tcl``; 763 vias and
landing shapes on round 14's database). The figures are estimates: they
rest on the SRAMs' views.

Round 15: what changes
----------------------

On the branch ``round15`` (from ``tile-pins``, the main line merged):

- The tile (commit e443d41): its M5 straps are offset by 2 um, so that a
  pair stands at x = 57.3 to 57.7 um, just east of the notch, where the
  re-pinned tile's drop peaked (0.42% and 0.44%, at clock buffers fed from
  one side, since the pair at 55.3 um fell into the notch); setup is
  repaired to a 10 ps margin (the re-pinned tile routed to -4.5 ps).
- Six spine straps without stacks (commits cd00f6c, 43d4b91).
- RTL after the freeze (commit 47de206): the sequencer gathers the
  engine's state for its stop register itself, so the AND stands in P1's
  fence; the function is unchanged. ``signoff run --only
  lock,design,bench,coverage,mutants`` on it: bench 10 of 10, coverage
  100% of 707 lines and 297 branches, mutants 30 of 30 and 20 of 20.
- Setup repaired to a 50 ps margin after the tree and at global route
  (commit cedcf4d). Hold was raised to 20 ps too (commit eaff709), and
  round 15's repair after the tree then met 7,135 endpoints with hold
  misses (round 14: 3,564), most of them scan inputs, and stopped at the
  buffer limit (RSZ-0060) after 6,575 buffers; it is back at 10 ps
  (commit 536927e), and round 15 ran again from synthesis.
- The flow's constraints keep the hold check between reg_clk and clk
  (commit 423d218), which the shift mode has, so the flow repairs it; the
  ECO's separate shift-hold repair goes.
- The ECO repairs slew and capacitance before timing (commit 43d4b91).
- One proc moves cells off the rows, inside their fence's region for a
  fenced cell (commit 88c01d2), in place of two.

- The flow's constraints take 20% off the tiles' data arcs on early
  paths (commit 2dc6ea9; see flat timing below).

Round 14: own checks
--------------------

``make flat-timing`` on round 14's final netlist and sign-off SPEFs, with
the re-pinned tile's netlist and SPEFs (``scripts/flat_timing.py``)::

    func SS FAIL: setup_wns_ps -164.3
    func SS FAIL: hold_wns_ps -31.6
    shift SS FAIL: hold_wns_ps -61.8
    func FF FAIL: setup_wns_ps -32.0
    func FF FAIL: hold_wns_ps -38.3
    FLAT TIMING FAIL

Setup and the shift hold equal sign-off's. The func hold does not: flat,
the worst is a tile's last scan flop into the lockup latch after its
chain (``u_tile_1/...row[53]`` to ``scan_lockup_8_1``, -38.3 ps at FF),
where sign-off, reading the tile's views, met hold. The tile's view gives
each output one clock-to-output arc built on the tile's latest clock path:
at FF its clock pin reaches the earliest flop in 118 ps and the latest in
162 ps, and the scan flop at the chain's end is an early one. Unsetting
the derates before ``write_timing_model`` changed no byte of the view, so
the arcs carry no derate of their own. The flow's constraints now take 20%
off the tiles' data arcs on early paths; on round 14's database and views
that gives -26.4 ps on the path above (0.85: -16.4 ps), against flat
timing's -38.3 ps; the hold repair's 10 ps and the routed result decide.
``scripts/check_slvt.py``: tile 14.0%, the top's own cells 17.4%, 14.4%
with the tiles (264,258 standard cells), within 35%.

The reset's path to ``ev_ready``
--------------------------------

``ev_ready`` is the ready register ANDed with the core reset, so that it
falls at once when the reset is asserted. Round 14's second-worst miss
(-131.1 ps, func, SS) ran from the core reset synchronizer's register
through the reset's distribution to that gate. When the synchronizer
releases the reset at a clock edge, the ready register, reset
synchronously, is cleared at that same edge, so ``ev_ready`` does not
change. ``tests/formal/ev_ready_reset.sby`` proves, by k-induction on the
synchronizer and the event input (test mode off, the clock-gating cell
passing every edge, which leaves the property's registers unchanged), that
``ev_ready`` is low in the cycle after every edge that finds the reset
asserted::

    SBY [ev_ready_reset] summary: successful proof by k-induction.
    SBY [ev_ready_reset] DONE (PASS, rc=0)

On a copy whose ready register ignores the reset (``make formal-fault``)::

    SBY [run] summary:   failed assertion ev_ready_reset._witness_.assert_238 at ev_ready_reset.sv:68.7-68.26
    SBY [run] DONE (FAIL, rc=2)

The func and bist modes now false-path the synchronizer's register to
``ev_ready`` (commit 3e0f701). In an STA session on round 14's database
without parasitics, the path then starts at the ready register itself.
Capture mode, in which test mode passes the reset pin through, keeps its
miss from the pin (-103.3 ps): that path is false only while a reset spans
a clock edge, which the proof does not cover. The flow's constraints do
not carry the exception yet, since round 15 was running on them.

Round 15's tile
---------------

``make tile-views`` on the branch at commit e443d41 (M5 offset, setup
margin), 8 threads, in ``build_t2``: detailed route 5,178, 600, 400, 22,
3, 3, 0 violations in 1 h 25 min. ``signoff run signoff/adt_tile.toml -j
4`` on it::

    PASS  ir           0.188% (VDD), 0.178% (VSS) (at most 0.4)
    PASS  slack        45 of 45: setup +10.1 ps (SS), hold +7.5 ps (FF)
    FAIL  electrical   16 of 19 items passed
          fail slew/func/FF: 15 pins over; worst _38924_/A 0.3249 ns (at most 0.32)
    SIGNOFF FAIL adt_tile (not signed off): 25 passed; failed: electrical

The offset straps mend the drop (0.42% and 0.44% before) and the margin
the setup (-4.5 ps before). The 15 pins over the slew limit at FF, by 5 ps
at most, all hang on one requantizer select net of fanout 98 and 67 um,
driven by a BUFx10 in LVT that the placement's repair put there. Swapping
that driver to SLVT on the routed tile (a hook before the final report,
tried once and taken out again) left 6 pins over, so the tile stays as
routed; a slew margin in the tile's repair is the next step, and it needs
the tile built again. The top's round 15 uses this tile's views.

Twice, ``make tile-views`` on the finished tile ran the tree, global route
and detailed route again: a current stage touches its outputs, and the
flow's own make then found every later step out of date, since the tile's
steps from the tree on went by dates. They were stopped in the detailed
route; the files they had written again had the same sizes as before, and
the final results and views were those judged above. The tile's stages
from the tree on are now kept by hash and run the flow's do- targets
(commit 62aa8a5).

Round 15 at global route
------------------------

``make top-final TOP_ECO=none TOP_WORK=build_t2/top15`` on the branch
``round15`` at commit 536927e, from synthesis, with round 15's tile views.
Two earlier starts stopped: the first legalization failed on 21 glue cells
that the unified row move had put on rows inside a fence's region
(DPL-0036; the move now takes only fenced cells there, commit a4153ba),
and the repair after the tree stopped at its buffer limit with hold at 20
ps (above). The floorplan cleared the six straps (``FLW-1174: 6 straps
cleared of 763 vias and landing shapes``).

=======================================  ==============  ==============
global route                             round 14        round 15
=======================================  ==============  ==============
after the tree, setup / hold (ps)        -2.0 / +7.5     +50.6 / +8.9
hold buffers after the tree              4,250           3,567
overflow after the first route           12              2
before the repair, setup / hold (ps)     -607.6 / -19.3  -518.7 / -12.2
overflow after the repair                13              2
after the repair, setup / hold (ps)      -4.1 / +10.0    +29.5 / +6.2
=======================================  ==============  ==============

The two overflowed gcells have no horizontal track at all: the die's south
margin under column 2, on two scan nets of tile 6
(``scripts/congestion_summary.py``). None lies in the spine.

.. image:: img/top_route_07_r15_congestion.png

(magenta: overflow where the gcell has no capacity; the red marks along
the spine are stage B's fixed cells.) The detailed route started at 12 threads at 12:32 and was running when this
record was written.

