Top route 09: round 17, the top on the signed-off tile, and a buffer ECO tried
==============================================================================

Round 17 builds the top again from synthesis, on round 17's tile views
(the tile signed off in ``runs/top_route_08.rst``) and on the flow
constraints of commits 9480982 and 3e0f701 (the scan ports at 425 ps,
``ev_ready``'s path from the core reset's synchronizer false), and ends
with the threshold ECO. This record holds its build, its sign-off and own
checks, a finding in the flow's constraints that its global route showed,
and a first form of an ECO that buffers and routes (``TOP_ECO=buffer``),
tried on round 15's and round 17's routed databases.

Round 17: the build
-------------------

``make top-final`` on the branch ``round16`` at commit 3f11f36, in
``build_r16`` (the tile of round 17 there), 7 threads a stage and 12 for
the detailed route and the ECO, nothing else of size running until the
detailed route's third pass. Stages ended at 19:15 (synthesis), 19:18
(floorplan), 19:24 (placement), 19:34 (clock tree), 20:16 (global route
with repair), 22:42 (detailed route and fill) and 22:58 (ECO and final).

Global route: 7 overflow after the first route and 6 after the repair, on
M6 (round 15: 2 and 2). The repair found 324 slew and 6 capacitance
violations (602 buffers in 324 nets, 129 cells resized), then::

    [INFO RSZ-0094] Found 163 endpoints with setup violations.
       0* | ... | -202.198 | -811.6 | -1245.8 | 163 | u_control/u_reg_port/held_wdata\[8\]$_DFFE_PP_/SI
     304* | ... | -202.198 | -592.0 |  -592.0 | 163 | u_control/u_reg_port/held_wdata\[8\]$_DFFE_PP_/SI
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 193 endpoints with hold violations.
        0 | ... | -33.341 | -110.460 | u_control/u_reg_port/held_addr[5]$_DFFE_PP_/SI
    final | ... | -33.341 |  -70.701 | u_control/u_reg_port/held_addr[5]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 212 hold buffers.

A path report on the clock tree's database (placement estimates, SS)
showed the worst setup path as ``scan_in[13]`` straight into
``held_wdata[8]``'s scan input, a register of the register port clocked
by ``reg_clk``, at -245.6 ps under the flow's ``set_max_delay`` of one
core period from ``clk`` to ``reg_clk``: the scan input's 425 ps count
from ``clk``'s mean arrival (673 ps there), which ``-ignore_clock_latency``
leaves in. The sign-off modes func, capture and bist bound these paths by
``reg_clk``'s period (since round 12b), because a scan input is captured
only in shift; the flow's constraints had no such line, since until
commit 9480982 the scan ports had no outside delay there. No repair can
mend such a path, and the hold miss on the same kind of path (``scan_in[12]``
into ``held_addr[5]``, -33.3 ps, 14.1 ps met on the clock tree's estimates)
was left too, likely because a delay there would break that setup. The
flow's constraints now take the modes' bound (commit e93a866, design
review S16); round 17 was built before it.

Detailed route: 20,801 violations after the first pass, then 6,359,
5,942, 1,871, 986, 759, 568, 510 and 390 after the eighth (round 15: 373),
in 2 h 21 min at 12 threads (22.6 GB at most), 487,991 um of wire (round
15: 493,524). Of the 390, 356 lie in the spine's band at y = 68 to 82 um,
most in the pin fields of columns 1 and 2 (x = 180 to 260 and 320 to 360
um), and 108 name a supply net:

=================  ==========
x on the die (um)  violations
=================  ==========
180 to 200         86
320 to 340         79
340 to 360         64
240 to 260         58
200 to 220         26
=================  ==========

.. image:: img/top_route_09_r17_drc.png

(black: the router's violations.)

The threshold ECO (``TOP_ECO=vt``), with the flow's constraints of the
build::

    top eco vt: before the swaps, with extracted parasitics
    worst slack max -248.7
    worst slack min -24.0
    tns max -1477.5
    [INFO FLW-1177] top eco vt: setup, 49 paths, 249 cells, 147 swapped, 1 taken back
    [INFO FLW-1177] top eco vt: setup, 6 paths, 34 cells, 6 swapped, 0 taken back
    [INFO FLW-1177] top eco vt: setup, 5 paths, 21 cells, 0 swapped, 0 taken back
    top eco vt: after the setup swaps
    worst slack max -248.7
    tns max -754.4
    [INFO FLW-1177] top eco vt: hold, 105 paths, 432 cells, 125 swapped, 0 taken back
    [INFO FLW-1177] top eco vt: hold, 77 paths, 332 cells, 47 swapped, 0 taken back
    [INFO FLW-1177] top eco vt: hold, 54 paths, 234 cells, 0 swapped, 0 taken back
    top eco vt: after the hold swaps
    worst slack max -254.1
    worst slack min -17.0
    tns max -786.2
    [INFO FLW-1178] top eco vt: standard cells by flavour (no fillers, taps or decaps): R 17156, L 9760, SL 6210
    [INFO FLW-1187] top eco vt: wires unchanged (4598090 words of encoding)

The setup left in the ECO's own view is the scan inputs' path into the
register port above, which sign-off's modes bound otherwise.

Round 17: sign-off
------------------

``signoff run signoff/adt_top.toml -j 6 --record`` on the branch
``round16`` at commit 3f11f36, on round 17's final database, with round
17's tile and its signed-off report, signoff 1.6d, 71 minutes::

    PASS  lock, size, design, structure, grid, coverage, parasitics,
          corners, bench, power (55.91 mW), crossings, ir (1.86% VDD,
          1.99% VSS), gatesim, clocks, constrained, exceptions, sdc,
          mutants, levels, goals
    OPEN  placement   legal: padding (8), the tool row
    OPEN  macros      overlap: 81,116 overlaps, the tool row
    OPEN  equiv, rtl  macros: 64 of 2616 macro inputs differ (the tiles'
                      scan inputs), the tool rows
    OPEN  lvs         shorts: 44
    OPEN  routing     4 of 30 items passed; 358 markers, 170 shorts
    OPEN  drc         3 of 8 items passed; 18 markers in 5 rules
    OPEN  electrical  slew/func/SS: 119 pins over, 0.637 ns at most
    OPEN  slack       output_setup/capture/SS: -0.030397 ns (rst_n to
                      ev_ready); hold/func/FF: -0.004606 ns (3 endpoints);
                      hold/shift/FF: -0.016982 ns (50 endpoints);
                      hold/shift/TT: -0.002727 ns (7 endpoints)
    N/A   record      16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN adt_top (not signed off): 20 passed; open: equiv, rtl,
    placement, macros, routing, drc, lvs, slack, electrical

Every check that does not pass is on the pending list; round 15 read
``SIGNOFF FAIL`` with 18 passing. The ``levels`` check passes now that
the tile below is signed off. Against round 15 (``runs/top_route_08.rst``):

===========================================  =========================  =============================
item                                         round 15                   round 17
===========================================  =========================  =============================
setup, SS, func                              -86.7 ps (``scan_in[4]``)  met
scan outputs, SS                             -55.7 ps                   met
setup in capture, ``rst_n`` to ``ev_ready``  +33.2 ps                   -30.4 ps
hold, FF, func, capture, bist                -6.3 ps (a scan input)     -4.6 ps (3 endpoints)
hold, FF, shift                              -14.3 ps, 49 endpoints     -17.0 ps, 50 endpoints
slew, SS                                     136 pins, 0.692 ns         119 pins, 0.637 ns
router violations                            373                        390
routing check                                369 markers, 147 shorts    358 markers, 170 shorts
DRC markers                                  12 in 2 rules              18 in 5 rules
LVS shorts                                   52                         44
IR drop, VDD and VSS (estimates)             1.83%, 1.99%               1.86%, 1.99%
power                                        56.58 mW                   55.91 mW
clock skew, port skew (SS, func)             129.2 ps, 24.7 ps          132.2 ps, 25.0 ps
cell area of the top's own                   5,198.6 um2                5,179.6 um2
===========================================  =========================  =============================

The misses, by path:

- ``rst_n`` to ``ev_ready`` in capture, -30.4 ps at SS: test mode passes
  the reset pin to the gate that drops ``ev_ready``, and the path crosses
  the die on a BUFx16f that drives 61.8 fF (0.22 ns). It has no
  exception, since the path is real in capture; the threshold ECO found
  its cells of the fastest flavour already. A buffer on that wire, or a
  reset pin placed nearer the event input, could mend it; neither was
  tried.
- Hold at FF in func, capture and bist on 3 endpoints: into
  ``scan_lockup_11_0`` from ``u_sequencer/sram_tag[10]`` (-4.6 ps), into
  ``scan_lockup_10_0`` from ``u_control/u_weight/staging_q[87]`` (-4.4 ps),
  and from ``scan_in[31]`` into ``g_column[3].u_column/bc_weight[100]``'s
  scan input (-3.5 ps; round 15: -6.3 ps from the same port).
- Hold in shift from the register port's held write data into the
  register file, -17.0 ps at FF (50 endpoints) and -2.7 ps at TT (7): the
  same paths as in rounds 14 and 15, whose cells are of the slowest
  flavour.
- 119 pins over the slew limit at SS (84 at FF), all on long broadcast
  wires (worst ``wire1002/A``, 0.637 ns, a column 1 broadcast net).

Of the DRC markers, M4.S.1 (6) and V3.S.2 (6) lie at x = 354.9 um,
y = 75.9 to 76.4 um, M4.S.2 (4) at x = 257 um, and the others at
x = 263.5 and 344.2 um, all in the spine's pin fields. IR drop's worst
points are a wire buffer at (133.7, 77.5) um on VDD and a clock leaf
buffer of pocket 1 at (156.0, 64.3) um on VSS.

Own checks on the same final netlist and database
(``build_r16/own_checks`` and ``own_r17``):

=====================================  =========================================
check                                  result
=====================================  =========================================
``scripts/scan_shift.py``              PASS: 32 chains, 1,191 to 1,193 flops
                                       (spread 0.17%)
``scripts/four_state.py``              PASS: every judged output known after
                                       reset
``scripts/check_l_overlap.py``         PASS: 0 faults, 119,369 instances
``scripts/check_spine_cuts.py``        PASS: 252, 441, 419, 411 nets against
                                       583 at P0 to P3
``scripts/check_slvt.py``              PASS: tile 13.9%, top 18.7% of its
                                       33,126 cells, 14.5% of 265,774 with the
                                       tiles
``scripts/flat_timing.py``             FAIL: setup -30.4 ps at SS in capture
                                       (``rst_n`` to ``ev_ready``); hold
                                       -18.7 ps at FF in func, capture and
                                       bist from a tile's scan flop into
                                       ``scan_lockup_8_1``; -20.1 ps at FF
                                       and -4.1 ps at SS in shift from
                                       ``scan_en``
=====================================  =========================================

Flat timing's worst hold at FF in func is again a tile's last scan flop
into the lockup latch after its chain (round 14: -38.3 ps; round 15: not
the worst in any mode), which sign-off with the tile's views meets: the
views give each output the arc of the tile's latest clock path, and the
flow's 20% derate on the tiles' early data arcs does not cover this one.
The shift-mode misses from ``scan_en`` come from flat timing's own mode,
which gives ``scan_en`` the scan inputs' budget once its case is lifted;
sign-off's modes hold it by case analysis.


A buffer ECO, tried
-------------------

The slew misses on long broadcast wires and the hold misses on paths of
R cells need buffers, and buffers need routing. ``TOP_ECO=buffer``
(``flow/scripts/top_eco_buffer.tcl``, commit e93a866) reads a SPEF that
``flow/scripts/top_eco_extract.tcl`` wrote in a session of its own,
repairs slew and capacitance (margin 10%) and hold (margin 8 ps, at most
5% more buffers), locks every cell that kept its master and place around
the legalization, takes the wires off every net whose pins, cells or
places changed and off every net of a cell within 1 um of a changed one,
routes those again, and hands its result to a new extraction and the
threshold ECO. It extracts nothing in its own session.

On round 15's routed database (``build/eco_test``, 8 threads, beside
round 17's global route)::

    top eco buffer: before the repair, with extracted parasitics
    worst slack max -318.6
    worst slack min -21.3
    [INFO RSZ-0034] Found 130 slew violations.
    [INFO RSZ-0038] Inserted 106 buffers in 130 nets.
    [INFO RSZ-0046] Found 96 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    [INFO FLW-1146] top eco buffer: 67 cells stood on no row and were moved to the nearest one, 626.1 um in all, at most 65.4 um
    [INFO FLW-1189] top eco buffer: 242 cells added, 2 resized, 479 nets to route again

(the setup figure is the scan inputs' path into the register port under
the flow's new constraints, on a database built without them). The
hold repair reached +0.244 ps in the ECO's view; 21 pins stayed over the
slew limit on the repair's estimates. The first version stopped in the
legalization (DPL-0036: four new buffers over a tile, beyond the
legalizer's reach), which the move to the nearest row mended. The
detailed route then stopped twice, each time about ten minutes into its
first pass, with 1,378 and 3,083 violations counted by then::

    [ERROR DRT-1231] Pin u_event_input/g_beat\[2\].row\[14\]$_DFF_P_/SE does not have access point

The second time, 2,115 more nets of neighbouring cells had been freed. The
flop was neither moved nor resized, no new cell stood within 2 um of it,
and its scan enable's net kept its wires; ``pin_access`` alone on the
legalized database (stopped there with ``TOP_ECO_STOP=placed``) found a
preferred access point for every pin. The script now frees the net of a
pin that the router names so and routes again, up to four times. A third
run, at 3 threads beside round 17's detailed route, met the same stop and
was itself stopped before that answer could act, when memory ran short
(the ECO's router held about 21 GB beside the top's 21 GB).

On a copy of round 17's routed database (``build_r16/top17b``, 6
threads, beside round 17's sign-off), the repair stopped in its first
step::

    [ERROR GRT-0183] Net u_control/u_weight/net8107: heap underflow during 3D maze routing.
    Error: top_eco_buffer.tcl, 89 GRT-0183

in the incremental global route that the slew repair drives. A global
route of the routed database, as the script ran first, routes no net (the
router skips every net that has wires), so the repair now estimates the
nets that it changes from placement, and one global route after the wires
are taken off routes those nets alone (commit 33dea3a). Run
again so on the copy of round 17, with the flow's constraints of commit
e93a866::

    top eco buffer: before the repair, with extracted parasitics
    worst slack max -104.0
    worst slack min -24.0
    [INFO RSZ-0034] Found 114 slew violations.
    [INFO RSZ-0038] Inserted 39 buffers in 114 nets.
    [INFO RSZ-0046] Found 105 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 147 hold buffers.
    [INFO FLW-1190] top eco buffer: 1885 more nets of neighbouring cells to route again
    [INFO FLW-1189] top eco buffer: 195 cells added, 3 resized, 390 nets to route again
    top eco buffer: after the repair, before routing (changed nets estimated from placement)
    worst slack max -104.0
    worst slack min 0.2
    [INFO GRT-0014] Routed nets: 2275

(which path sets the setup figure in the ECO's view was not read; the
ECO repairs no setup, and sign-off's worst on this database is -30.4 ps.)

The detailed route stopped on the same scan enable pin of the same flop
as on round 15 (``u_event_input/g_beat[2].row[14]``), so the cause likely
lies with that cell's place and not with the repair; it was not read
further. The script freed its net
(FLW-1195) and routed again; the second try passed the point of the first
stop. The second try's first pass ended
with 16,492 violations (the full detailed route of round 17 counted
20,801 after its first pass), and at the time of this record (00:47) it
was in its second pass; its end, the extraction, the threshold ECO on it
and its sign-off are not part of this record. A first pass of that size,
for 195 new cells and 2,275 nets routed again, suggests that the router
reworks far more than the freed nets; that was not read.

What comes next
---------------

- The next top on the flow's constraints of commit e93a866 (scan inputs
  into the register port bounded by ``reg_clk``'s period), with the buffer
  ECO once it runs to its end: the slew of the long broadcast wires, the
  shift-mode hold from the register port to the register file, and the
  hold into two lockup latches and from ``scan_in[31]``.
- ``rst_n`` to ``ev_ready`` in capture (-30.4 ps): a buffer on its long
  wire, or the reset pin nearer the event input.
- The spine's pin fields of columns 1 and 2, where the router leaves about
  350 violations in every round, and sign-off its LVS shorts and DRC
  markers.
- The flop whose scan enable pin stops the ECO's router
  (``u_event_input/g_beat[2].row[14]``), read at its place beside a
  notch's tap cell.
- VSS drop at 1.99% against 2% (estimates) leaves no room to clear more
  straps' stacks in the spine.
