Top route 08: an ECO by threshold swap, round 15 routed, tiles 16 and 17
========================================================================

Round 14's ECO (``runs/top_route_07.rst``) sized and buffered on the
routed top, and its detailed route then counted 1,772,188 violations in
its first pass. This record holds an ECO that routes nothing again, tried
on round 14's routed database and then used on round 15, round 15's
detailed route and sign-off, the finding that an extraction rewrites the
wires of its database, and the tile built again with a slew margin (round
16) and with a fanout bound (round 17, signed off).

An ECO by threshold swap
------------------------

The kit's cells come in three threshold flavours (R, L, SL) with one
footprint, one set of pins and the same routing shapes, so a swap changes
no wire. ``flow/scripts/top_eco_vt.tcl`` (``TOP_ECO=vt``, now the
default) reads parasitics extracted from the routed wires (since commit
7880f33 in a session of their own, below) for each corner, and then, round by round, moves every cell on a failing setup path one flavour
faster, and every cell on a failing hold path one flavour slower; a swap
that breaks the other check at the cell's output pin is taken back. The
lockup latches (the specification's ``DLLx1_ASAP7_75t_R``) and the
clock-gating cells are left as they are. It writes the database that the
final report and GDS start from, as the other ECOs do.

Tried on round 14's routed database (``build_tp/top14vt``, the scripts of
commit 67a8467 but before the latches were left out; round 14's flow
constraints, without the ``ev_ready`` exception)::

    top eco vt: before the swaps, with extracted parasitics
    worst slack max -164.3
    worst slack min -9.2
    tns max -4176.7
    [INFO FLW-1177] top eco vt: setup, 103 paths, 342 cells, 262 swapped, 0 taken back
    [INFO FLW-1177] top eco vt: setup, 25 paths, 99 cells, 64 swapped, 0 taken back
    [INFO FLW-1177] top eco vt: setup, 2 paths, 10 cells, 0 swapped, 0 taken back
    top eco vt: after the setup swaps
    worst slack max -132.3
    tns max -132.3
    [INFO FLW-1177] top eco vt: hold, 25 paths, 59 cells, 25 swapped, 0 taken back
    [INFO FLW-1177] top eco vt: hold, 10 paths, 29 cells, 7 swapped, 0 taken back
    [INFO FLW-1177] top eco vt: hold, 6 paths, 17 cells, 0 swapped, 0 taken back
    top eco vt: after the hold swaps
    worst slack max -132.3
    worst slack min -7.5
    [INFO FLW-1178] top eco vt: standard cells by flavour (no fillers, taps or decaps): R 16627, L 9784, SL 5663

The setup path left is the core reset's to ``ev_ready``, which the flow's
constraints did not false-path in round 14; every cell on it was SL
already. A first version of the script timed the swapped design without
reading the parasitics again and read -1,307.9 ps after one round; the
same cells and wires, loaded afresh, read -132.3 ps. A swap leaves the
nets on the cell's pins without their read parasitics in the timer, so the
script now reads them again after every batch of swaps.

``signoff run signoff/adt_top.toml --only slack,electrical,drc`` on that
ECO's final database, with round 14's constraints by mode (without the
``ev_ready`` exception of commit 3e0f701). That database had its wires
rewritten by the extraction in the ECO's session (found later, below), so
these figures stand only as a first reading; the DRC part was stopped
unfinished:

===============================  =======================  =======================
item (func unless named)         round 14, no ECO         round 14, threshold ECO
===============================  =======================  =======================
setup, SS                        -164.3 ps, 103 endpoints  -9.3 ps, 3 endpoints
                                                          (``scan_in[5]`` into a
                                                          scan input)
``ev_ready`` output, SS          -131.1 ps                -131.1 ps
hold, FF                         -9.2 ps                  -7.6 ps, 6 endpoints
hold, shift, SS                  -61.8 ps                 -61.8 ps, 50 endpoints
slew, SS                         119 pins, 0.676 ns       119 pins, 0.676 ns
===============================  =======================  =======================

The slew misses stay: the worst is 0.654 ns at FF against 0.676 ns at SS,
so the wire, not the driver, sets it, and only a buffer, which needs
routing, mends it.

Two findings from this trial went into the flow's constraints (commits
bc53524 and 9480982): the core reset synchronizer's path to ``ev_ready``
is false there too, as in the func and bist modes; and the scan ports take
the event ports' 425 ps budget, which the func, capture and bist modes
give them, where the flow had timed them with no outside delay, so that
the flow never saw the 9.3 ps miss from ``scan_in[5]``. The ECO now reads
the flow's constraints again after loading, as the step after the tree
does (commit ee3c3d5).

Round 15: detailed route
------------------------

``make top-final`` on the branch ``round15`` (flow inputs of commit
536927e), in ``build_t2/top15``, at 12 threads: 16,083 violations after
the first pass (round 14: 17,249), then 5,851, ..., 538, 418 and 370
after the eighth, in 2 h 22 min (round 14: 1,024 in 2 h 15 min). The
make that ran it was stopped while the router ran on; the
router, the fill step and the flow's copy to ``5_route.odb`` finished, and
the stage's hash was then written by hand from ``scripts/stage.py``'s
digest of the same inputs, so that the next stages follow on.

``scripts/route_drc_summary.py`` on the report: 373 violations, 339 in
the spine; by rule, shorts on M2 (58), M4 (48), M3 (45) and M6 (12), and
end-of-line rules on M2 and M4 (92). By place:

=================  ==========  ===========================================
x on the die (um)  violations  where
=================  ==========  ===========================================
192 to 204         108         column 1's field, 55 to 67 um into the tile,
                               round the two cleared straps
248 to 260         130         column 1's field, 112 to 124 um into the
                               tile, near its east end
332 to 340         89          column 2's field, 60 to 68 um into the tile,
                               east of the cleared range (58 to 63 um)
=================  ==========  ===========================================

Within 1.5 um of the six straps whose stacks came out there are 6
violations (round 14: 947, counted the same way). The rest stand
elsewhere in the same pin fields, in M2 to M4, where the buses come in.

.. image:: img/top_route_08_r15_drc.png

(black: the router's violations.)

Round 15: threshold ECO
-----------------------

``make top-final TOP_ECO=vt`` on the branch at commit 7f494ca (the ECO of
commits 303c3db and 7f494ca on round 15's routed database; round 15's
flow constraints), and again at commit f6a8c31 with the extraction in a
session of its own (below), which read the same figures and made the
same counts of swaps::

    top eco vt: before the swaps, with extracted parasitics
    worst slack max -127.8
    worst slack min -21.3
    tns max -3791.0
    [INFO FLW-1177] top eco vt: setup, 93 paths, 305 cells, 224 swapped, 1 taken back
    [INFO FLW-1177] top eco vt: setup, 9 paths, 52 cells, 26 swapped, 0 taken back
    [INFO FLW-1177] top eco vt: setup, 1 paths, 11 cells, 0 swapped, 0 taken back
    top eco vt: after the setup swaps
    worst slack max -7.5
    tns max -7.5
    [INFO FLW-1177] top eco vt: hold, 94 paths, 436 cells, 105 swapped, 0 taken back
    [INFO FLW-1177] top eco vt: hold, 70 paths, 326 cells, 27 swapped, 0 taken back
    [INFO FLW-1177] top eco vt: hold, 54 paths, 235 cells, 0 swapped, 0 taken back
    top eco vt: after the hold swaps
    worst slack max -7.5
    worst slack min -14.3
    [INFO FLW-1178] top eco vt: standard cells by flavour (no fillers, taps or decaps): R 17171, L 9865, SL 6233
    [INFO FLW-1187] top eco vt: wires unchanged (4606711 words of encoding)

(the last line from the second run.) The hold misses left lie on paths whose cells are all R already; they
need delay that only a buffer, and so routing, gives.

The extraction rewrites the wires
---------------------------------

``signoff run`` on that first ECO's database (``-j 5``, stopped once the
cause below was found) read 53 LVS shorts, and its routing check 34,251
markers, thousands of them corner-spacing markers on M2 to M5, a rule
that round 14's 1,026 markers never met. ``drt::check_drc`` over one
window of the spine (x = 225 to 240 um, y = 66 to 84 um) found 0 markers
on ``5_route.odb`` and 30,606 on the ECO's ``6_1_fill.odb`` (shorts,
rectangle-only, minimum area, corner and end-of-line spacing), with the
same instances, nets and supply shapes. The nets' wires differed: 4,606,711
words of wire encoding in ``5_route.odb`` against 1,960,441 in the ECO's
output (net1210: 235 shapes against 46). Summed after each step of the
ECO in one session, the encoding stayed at 4,606,711 through the
constraints and the renaming, and fell to 1,960,441 at
``extract_parasitics``. (A window check after the extraction, in the
same session as one before it, read 0 markers; the router's checker
likely keeps the design that it read first, which was not looked into.)

So an extraction rewrites the wires of the database that it runs on. Every
ECO tried so far extracted in the session that then wrote its database or
routed: round 14's sizing ECO (1,772,188 router violations), the tile's
slew ECO below (282,036), and the threshold ECO on rounds 14 and 15. The
figures read on those databases (the threshold ECO's sign-off reading on
round 14 above, and round 15's stopped run) rest on damaged wires. The
timing that the ECO itself read came from a SPEF written from the wires as
routed.

The extraction now runs in a session of its own that writes only the SPEF
(``flow/scripts/top_eco_extract.tcl``, commit 7880f33), and the threshold
ECO sums the wires' encoding before and after its swaps and stops if it
differs. The sizing ECO (``TOP_ECO=repair``) still extracts in the
session in which it routes; it is no longer the default and was not run
again.

Round 15: sign-off
------------------

``signoff run signoff/adt_top.toml -j 6 -D top_work=build_t2/top15`` on
the second ECO's final database (branch ``round15`` at commit f6a8c31),
with round 15's tile and its views, signoff 1.6d::

    PASS  lock, size, structure, grid, design, crossings, bench, parasitics,
          corners, coverage, power (56.58 mW), ir (1.83% VDD, 1.99% VSS),
          gatesim, exceptions, constrained, sdc, mutants, goals
    OPEN  placement   legal: padding (8), the tool row
    OPEN  macros      overlap: 81,106 overlaps, the tool row
    OPEN  equiv, rtl  macros: 64 of 2616 macro inputs differ (the tiles'
                      scan inputs), the tool rows
    OPEN  lvs         shorts: 52
    OPEN  routing     4 of 29 items passed; 369 markers, 147 shorts
    OPEN  drc         3 of 5 items passed; 12 markers in 2 rules (M4.S.2 10,
                      V4.S.1-2-3 2) at x = 201 and 252 um in the spine
    OPEN  electrical  slew/func/SS: 136 pins over, 0.692 ns at most
    OPEN  slack       setup/func/SS: -0.086724 ns (scan_in[4]), 3 of 15352
                      endpoints; output_setup/func/SS: -0.055684 ns
                      (scan_out[15]); hold/func/FF: -0.006286 ns;
                      hold/shift/FF: -0.014289 ns, 49 endpoints
    FAIL  clocks      44 of 45 items passed: nothing fails under the pending
                      row adt_top:clocks:port_skew/*: remove the row
    FAIL  levels      adt_tile: build/signoff/adt_tile/report.json says FAIL
                      (round 15's tile)
    FAIL  record      timed_endpoints: 61915, recorded as 60291
    SIGNOFF FAIL adt_top (not signed off): 18 passed; failed: clocks,
    levels, record; open: equiv, rtl, placement, macros, routing, drc, lvs,
    slack, electrical

Against round 14 (``runs/top_route_07.rst``): DRC markers fell from 107 in
15 rules to 12 in 2, the routing check's shorts from 390 to 147, LVS
shorts from 90 to 52; port skew now passes, so its pending row goes. The
clock skew reads 129.2 ps and the port skew 24.7 ps at SS in func.

The timing misses, every one of them on a scan port or in shift:

==============================================  ==========  =========  ============
path                                            slack (ps)  endpoints  modes
==============================================  ==========  =========  ============
``scan_in[4]`` into a bias register's scan      -86.7       3          func,
input (setup, SS)                                                      capture, bist
a tile's scan output to ``scan_out[15]``        -55.7       3          func,
(setup, SS)                                                            capture, bist
``scan_in[31]`` into a broadcast register's     -6.3        3          func,
scan input (hold, FF)                                                  capture, bist
the register port's held write data to the      -14.3       49         shift
register file (hold, FF)
==============================================  ==========  =========  ============

Every core path meets setup at SS (round 14: -164.3 ps); ``ev_ready``
meets it in capture, from the reset pin, by 33.2 ps. The scan ports' misses
come from the flow's constraints, which timed those ports with no outside
delay while the func, capture and bist modes give them 425 ps; the flow
now gives them 425 ps too (commit 9480982), which round 15 does not carry.
The shift-mode hold misses lie on paths of R cells only, which the ECO
could not slow further. 136 pins break the slew limit at SS (0.692 ns at
most, ``wire1014/A`` on a column 1 broadcast net), 106 at FF: the wire,
not its driver, sets the slew there.

IR drop passes at 1.83% on VDD and 1.99% on VSS against 2% (estimates:
they rest on the SRAMs' views); round 14 read 1.32% and 1.39%, and the
difference is the six straps whose stacks came out of the spine, as the
trial on round 14's database foretold (1.75% on VDD with seven).

Own checks on the same final netlist and database (``build_t2/own_r15b``):

=====================================  =========================================
check                                  result
=====================================  =========================================
``scripts/scan_shift.py``              PASS: 32 chains, 1,191 to 1,193 flops
                                       (spread 0.17%)
``scripts/four_state.py``              PASS: every judged output known after
                                       reset
``scripts/check_l_overlap.py``         PASS: 0 faults, 119,414 instances
``scripts/check_spine_cuts.py``        PASS: 255, 435, 419, 406 nets against
                                       583 at P0 to P3
``scripts/check_slvt.py``              PASS: tile 13.9%, top 18.7% of its
                                       33,269 cells, 14.5% of 265,709 with the
                                       tiles
``scripts/flat_timing.py``             FAIL: setup -55.9 ps at SS from
                                       ``scan_in[4]``; hold -20.0 ps at SS
                                       and -23.0 ps at FF (TNS -249.3 ps)
                                       from scan inputs in func, capture and
                                       bist; -20.4 ps at FF in shift from
                                       ``scan_en``
=====================================  =========================================

Flat timing's worst hold path in every mode starts at a scan input or at
``scan_en``; round 14's worst, a tile's last scan flop into the lockup
latch after its chain (-38.3 ps at FF), is not the worst in any mode now.
Whether any path into a lockup latch still misses was not read (the
reports list the worst path of each mode).

Round 16's tile: a slew margin
------------------------------

``make tile-views`` on the branch ``round16`` at commit 99dbb0d (round
15's tile with ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 in the tile's
flow), 8 threads, in ``build_r16``: detailed route 5,043, 668, 347, ...,
9, 0 violations in 1 h 45 min (round 15's tile: 5,178 to 0 in 1 h 25 min,
with less else running). ``signoff run signoff/adt_tile.toml -j 4``::

    OPEN  electrical   10 of 19 items passed
          fail slew/func/SS: 6 pins over; worst _38924_/A 0.3208 ns (at most 0.32)
          fail slew/func/FF: 21 pins over; worst _38924_/A 0.3365 ns (at most 0.32)
    PASS  slack        45 of 45 items passed
    FAIL  record       15 of 16 items passed
          fail wire_length_um: 1.1256e+05, recorded as 1.1569e+05 (within 2.31e+03)
    SIGNOFF FAIL adt_tile (not signed off): 25 passed; failed: record; open: electrical

(setup +15.5 ps, hold +6.4 ps.) The margin made the same net worse: its
routed wire, not the estimate that the repair reads, sets its slew. The
tile's LEF differs from round 15's only in twelve obstruction rectangles,
each 0.036 um lower at its top edge; its chain file is the same.

A slew ECO on the routed tile, tried
------------------------------------

``flow/scripts/tile_eco_slew.tcl`` (kept, not called by the flow) read parasitics extracted
from round 15's routed tile, found the 15 pins, split the fanout-98 net
into 5 groups of loads under 5 new buffers, legalized (17 cells moved),
took the wires off the split net and the moved cells' nets, and ran an
incremental global route and the detailed route. The router's first pass
counted 0 violations at 20% and 282,036 at 30%, as round 14's ECO on the
top had (1,772,188), and was stopped. Both times the router was given a
database whose other nets kept their wires; where its count comes from
was not found. Routing an ECO's new cells needs another way (the
kit's-block note in ``signoff help closing`` routes every net again within
the kept guides).

Round 17's tile: a fanout bound
-------------------------------

The tile's flow constraints now bound fanout at 32 (commit 5ecb854), so
that the flow's repair splits such nets before routing. Its repair after
placement found 42 fanout violations and inserted 393 buffers in 65 nets.

``make tile-views`` on the branch ``round16`` at commit 5ecb854, 8
threads, in ``build_r16`` (round 16's tile is gone from there; its
sign-off report was kept aside): the detailed route counted 5,187, 665,
394, 16 and 2 violations after its first passes, held 2 through five
stubborn-tile passes of about 16 minutes each, both M3 spacing violations
to VDD at x = 25.11 um (y = 52.1 and 55.9 um)::

    violation type: Metal Spacing
        srcs: net:net2155 net:VDD
        bbox = (25.1100, 55.8730) - (25.1270, 55.9070) on Layer M3

and ended with 0 after the sixth, in 1 h 41 min. Its LEF differs from
round 15's in the same twelve obstruction rectangles, now 0.072 um higher
at their top edge (68.171 um against 68.099 um), so round 15's routed top
cannot take this tile's views without a check of that edge; the top is to
be built again on them.

``signoff run signoff/adt_tile.toml -j 8 --record`` on it (a first run
without ``--record`` failed only on the pending row of the tile's slew,
with nothing left under it, and the row was removed)::

    PASS  lock, placement, size, design, structure, grid, equiv, lvs,
          crossings, routing, parasitics, electrical, slack, corners, bench,
          coverage, constrained, exceptions, clocks, sdc, rtl, gatesim,
          power (3.567 mW), ir, drc, mutants
    N/A   record      14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS adt_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Setup +33.6 ps at SS, hold +6.9 ps at FF, 4,049.8 um2 of cells, 112,902
um of wire. The spread-pin tile is signed off; the top has not yet been
built on it.

What comes next
---------------

- The tile is signed off (round 17); its two stubborn M3 spacing markers
  at x = 25.11 um cost the router five extra passes, not read further.
- The top, built again from synthesis on that tile's views with the flow's
  new constraints (scan ports at 425 ps, ``ev_ready``'s reset path false),
  then the threshold ECO, its sign-off and flat timing.
- The spine's pin fields of columns 1 and 2, where round 15's router left
  339 violations and sign-off its LVS shorts; VSS drop at 1.99% leaves no
  room to clear more straps' stacks there.
- Hold in shift between the register port and the register file, and the
  slew of the long broadcast wires, which need buffers: an ECO that routes
  its new cells, with its extraction in a session of its own.
