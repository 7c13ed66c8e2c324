Top route 12: round 17's routed top with the detailed route continued (round 17m), and round 20 without the keep-out
====================================================================================================================

The flow's detailed route stops after eight iterations (``flow/top/route.mk``),
with the count still falling: round 19 went from 953 to 727, 710 and 611
in its last four, round 17 ended at 390. Commit 45f720d adds a stage that
loads the routed database and runs the detailed router again
(``make top-route-more``, ``flow/scripts/top_drt_more.tcl``,
``TOP_DRT_MORE_ITER`` iterations, 16 by default). Nets that are routed keep
their wires: the router reads them as its initial routing, routes in its
first three iterations only nets without wires, and from the fourth on
rips up and reroutes around the violations that are left.

Round 17m tries that stage on round 17's routed database, the best so far
(``runs/top_route_09.rst``, ``SIGNOFF OPEN adt_top``). Round 20 builds the
top again from synthesis with the flow of commit 45f720d.

Round 17m: the continued route
------------------------------

In a copy of round 17's work folder (``build_r17m``, files hard-linked
from ``build_r16``), ``top_drt_more.tcl`` of commit b033350 with
``TOP_DRT_MORE_ITER=14`` and 12 threads, on round 17's ``5_2_route.odb``.
Round 17's fill, threshold ECO, final report, GDS and views then ran with
round 17's own scripts (commit 823a798), so that only the route differs.

The first try stopped eight minutes into its first iteration::

    [ERROR DRT-1231] Pin u_event_input/g_beat\[2\].row\[14\]$_DFF_P_/SE does not have access point
    Error: top_drt_more.tcl, 22 DRT-1231

on a scan enable net (``net1688``, 51 pins) that was routed, the error
that stopped the buffer ECO's route on round 15. The stage now takes the
wires of the net that such a pin is on off, and routes again, four tries
at most (commit b033350)::

    [WARNING FLW-1214] top detailed route, continued: try 1 stopped on a pin without access points; 1 more nets to route again (net1688)

The second try ran its 15 iterations (0 to 14) in 1 h 54 min, 24.2 GB at
most, the stage 2 h 12 min in all. Violations after each iteration::

    589 547 546 455 407 389 382 371 369 355 315 303 306 281 257

The first three (the router's incremental mode), with ``net1688``
routed anew, counted 589 where round 17's own route had ended at 390;
from the fourth on
the count fell by 10 to 40 an iteration and was still falling at the end.
By the router's report (``scripts/route_drc_summary.py``):

=================================  ==========  ==========
                                   round 17    round 17m
=================================  ==========  ==========
violations                         390         257
in the spine                       330         201
x = 320 to 340 um                  82          77
x = 340 to 360 um                  64          27
x = 180 to 200 um                  71          35
x = 240 to 260 um                  58          24
shorts on M2, M3, M4               66, 84, 30  41, 70, 15
shorts on M6                       20          27
=================================  ==========  ==========

.. image:: img/top_route_12_r17m_drc.png

(black: the router's 257 violations; ``flow/scripts/top_picture.py`` on
round 17m's final database with the continued route's report.)

The pin field at x = 320 to 340 um kept nearly all of its violations.

The fill placed 80,306 filler cells. The threshold ECO, in its own view
with the flow's constraints of round 17::

    top eco vt: before the swaps, with extracted parasitics
    worst slack max -248.6
    worst slack min -23.8
    top eco vt: after the hold swaps
    worst slack max -254.0
    worst slack min -16.8
    [INFO FLW-1178] top eco vt: standard cells by flavour (no fillers, taps or decaps): R 17174, L 9752, SL 6200
    [INFO FLW-1187] top eco vt: wires unchanged (4605158 words of encoding)

(round 17: -248.7 and -24.0 before, -254.1 and -17.0 after; the setup
figure is the flow's view of round 17, which timed scan inputs into the
register port under the core period, design review S16.)

Round 17m: sign-off
-------------------

``signoff run signoff/adt_top.toml -j 6 --record`` in a checkout of
commit 45f720d whose ``build`` is ``build_r17m``, on round 17m's final
database, with round 17's tile, signoff 1.6d, 65 minutes::

    PASS  lock, size, structure, grid, design, crossings, coverage, bench,
          parasitics, corners, exceptions, constrained, sdc, gatesim,
          mutants, goals
    FAIL  drc         3 of 4 items passed; the only miss: nothing fails
                      under the pending row adt_top:drc:* (no marker in the
                      judged rules on the 173 windows drawn)
    FAIL  clocks      44 of 46 items passed; nothing fails under the
                      pending rows adt_top:clocks:port_skew/* and
                      adt_top:clocks:slew/* (round 19's misses)
    ERROR power, ir, levels   macro.report: there is no file
                      build/signoff/adt_tile/report.json
    OPEN  placement, macros (81,116 overlaps), equiv, rtl   the tool rows
    OPEN  routing     4 of 15 items passed; 35 shorts (markers: M3 33, M6 14,
                      M2 5, M4 2, M5 2) and 11 spacing markers, most at x =
                      338 um in the spine
    OPEN  lvs         6 of 7 items passed; 4 shorts: VDD to bc_tag[43] to
                      clk_trim_166_net to clknet_leaf_10_clk_strip_2, VSS to
                      ev_half[2] to g_column[2].u_column/_389_ to
                      g_column[2].u_column/net2858, and two between signal
                      nets
    OPEN  electrical  slew: 119 pins over at SS (0.638 ns at most,
                      wire1002/A), 85 at TT, 84 at FF, in every mode
    OPEN  slack       output_setup/capture/SS: -0.039963 ns, rst_n to
                      ev_ready; hold/func/FF: -0.004914 ns (4 endpoints,
                      u_control/u_weight/staging_q[87] to scan_lockup_10_0,
                      capture and bist the same); hold/shift/FF: -0.016812
                      ns (51 endpoints, held_wdata to window_wdata);
                      hold/shift/TT: -0.002636 ns (6)
    SIGNOFF FAIL adt_top (not signed off): 16 passed; failed: power, drc,
    clocks, levels; open: equiv, rtl, placement, macros, routing, ir,
    lvs, slack, electrical

The work folder's copy had left out the tile's sign-off report, which the
power, ir and levels checks read for the tile; it was copied in from
round 17's folder (the report of ``SIGNOFF PASS adt_tile``) while the
run went on, and those three checks were run again in two runs, each
with its own ``--out``:

``signoff run signoff/adt_top.toml --only ir --out build/signoff/adt_top_ir``
(11 minutes) and ``--only power,levels --out build/signoff/adt_top_pl``
(5 minutes), beside flat timing::

    FAIL  ir          2 of 3 items passed; drop/VDD: 1.8557 % (at most 2)
                      at wire1142 (133.704, 77.49); drop/VSS: 1.9924 % at
                      clkbuf_leaf_31_clk_pocket_1 (155.952, 64.26); the
                      miss: nothing fails under the pending row adt_top:ir:*
    PASS  power       5 of 5 items passed; 55.91 mW (43.52 mW of it the
                      SRAMs' views, so an estimate)
    PASS  levels      1 of 1 items passed

(IR drop as round 17's, 1.86% and 1.99%, and an estimate: the SRAMs'
power is what their views state.)

With the four stale rows off the pending list (commit 4cb33e6) and the
tile's report in place, ``signoff run signoff/adt_top.toml -j 6
--record`` ran again in full in the same checkout, now at 4cb33e6, 62
minutes, beside round 20's route::

    PASS  lock, size, structure, design, grid,
          crossings, parasitics, corners, bench, coverage, gatesim,
          power (55.91 mW), constrained, clocks, exceptions, sdc, ir,
          mutants, drc, levels, goals
    OPEN  placement, macros, equiv, rtl   the tool rows
    OPEN  routing, lvs, slack, electrical  as the first run above
    SIGNOFF OPEN adt_top (not signed off): 21 passed; open: equiv, rtl,
    placement, macros, routing, lvs, slack, electrical

(the drc, clocks and ir checks pass in full; ``runs/signoff.csv`` holds
this run's figures.) Every miss is on the pending list, and 21 checks
pass against round 17's 20.

So the continued route took away every DRC marker in the judged rules
(round 17: 18 in 5 rules), 40 of the 44 LVS shorts and 135 of the 170
routing shorts. The drc, clocks and ir checks fail only on pending rows that no longer
match a miss (``adt_top:drc:*``, ``adt_top:clocks:port_skew/*``,
``adt_top:clocks:slew/*`` and ``adt_top:ir:*``, from round 19), and those
four rows were taken off the pending list (commit 4cb33e6). Timing is about round 17's (wire 488,134 um
against 487,991; which timed paths the route changed was not read): setup in capture from
``rst_n`` to ``ev_ready`` reads -40.0 ps (round 17: -30.4 ps), hold
-4.9 ps (-4.6) and -16.8 ps in shift (-17.0), and the same 119 pins
are over the slew limit.

Own checks on round 17m's final database and netlists (``own_r17m``):

=====================================  =========================================
check                                  result
=====================================  =========================================
``scripts/scan_shift.py``              PASS: 32 chains, 1,191 to 1,193 flops
                                       (spread 0.17%)
``scripts/four_state.py``              PASS: every judged output known after
                                       reset
``scripts/check_l_overlap.py``         PASS: 0 faults, 119,369 instances
``scripts/check_spine_cuts.py``        PASS: 252, 440, 419, 411 nets against
                                       583 at P0 to P3
``scripts/check_slvt.py``              PASS: top 18.7% of its 33,126 cells,
                                       14.5% of 265,774 with the tiles
``scripts/flat_timing.py``             FAIL: setup -40.0 ps at SS in capture
                                       (``rst_n`` to ``ev_ready``, as
                                       sign-off); hold -19.9 ps at FF in
                                       func, capture and bist from
                                       ``u_tile_1``'s last scan flop into
                                       ``scan_lockup_8_1``; -21.9 ps at FF
                                       and -6.1 ps at SS in shift from
                                       ``scan_en``
=====================================  =========================================

Flat timing's misses are round 17's (-18.7 ps into ``scan_lockup_8_1``,
-20.1 ps from ``scan_en``): the lockup latch after a tile's chain, which
sign-off with the tile's views does not see, and flat timing's own shift
mode, which gives ``scan_en`` the scan inputs' budget once its case is
lifted.

Round 20: the build
-------------------

``make top-grt`` and then ``make top-route-more`` on the branch
``round20`` (commit 45f720d, then b033350, which changes only the
continued route's script), in ``build_r20`` with round 17's signed-off
tile, 7 threads a stage and 12 for the detailed route. Against round 19
(``runs/top_route_11.rst``) the flow has:

- no keep-out under the spine's stacked straps, no release of it before
  the fill, and the clock tree's legalization at its default reach
  again, so that up to the route the flow is round 17's with the
  constraints of commits e93a866 and 84d731b;
- in the flow's constraints only, 33 ps of hold uncertainty from
  ``reg_clk`` to ``clk`` in place of 8 ps, since the register port's held
  write data missed hold at FF in shift after routing in rounds 15, 17
  and 19 (-14.3, -17.0 and -17.9 ps) while the flow had repaired it to
  10 ps;
- the continued detailed route, 16 iterations.

Synthesis to global route ran from 16:36 to 18:23, beside round 17m's
route and at a lower priority.

================================  ===============  ===============  ===============
at                                round 17         round 19         round 20
================================  ===============  ===============  ===============
clock tree: hold endpoints        4,009            4,352            4,008
clock tree: hold buffers          5,351            2,718            3,691
clock tree: setup, hold           -188.3, -35.2    -145.3, +4.8     +4.7, +8.6
global route: overflow (final)    6                15               6 (5 on M6)
global route: setup, hold         -202.2, -33.3    -0.1, -0.8       -73.9, +0.9
trunk check at global route       14.9 um          4.7 um           14.9 um (PASS)
================================  ===============  ===============  ===============

(setup and hold in ps, in the flow's own view with its constraints; the
hold buffers as the tree step's repair reports them. Round 20's database
after the tree holds 5,472 cells named as hold buffers against the
3,691 that its repair reports, and round 17's 5,351 in both; the
difference was not traced, so the row does not compare like with like.) The
only path under zero at global route is ``rst_n`` to ``ev_ready``, under
the flow's own bound 100 ps short of the modes' (commit 84d731b): -73.9 ps
against 841 ps is +26.1 ps against the modes' 941 ps, where round 19's
route read 100 ps or more and routed to +42.8 ps, and round 17's read
+51.6 ps and routed to -30.4 ps. The path runs from ``rst_n`` on the
south edge through the core reset's gate and four wire buffers (133 and
114 ps of wire on two of them) to ``ev_ready`` on the west edge; the
repair did not shorten it further. Every other path met the flow's
margins, so the detailed route went on.

Round 20: the detailed route, as far as it ran
----------------------------------------------

The detailed route started at 19:02, once round 17m's continued route had
freed its memory, at 12 threads and a lower priority, beside round 17m's
sign-off. Violations after each iteration, against rounds 17 and 19::

    round 20   21800 7410 6187 2515 1817 1454 1288 1079  909
    round 17   20801 6359 5942 1871  986  759  568  510  390
    round 19   21565 6908 6193 1980 1251  953  727  710  611

After the fifth iteration (the router's report ``5_route_drc.rpt-5.rpt``)
1,376 of round 20's 1,454 lie in the spine, 562 of them at x = 240 to 260
um against round 17's 123 there; nets of ``u_control`` (the register
file's window write data and address, the weight port's nets) name 125
of the violations at x = 240 to 260 um, against 9 in round 17. The
cell count in the spine there is about round 17's (312 cells at x = 240
to 260 um and y = 66 to 84 um at global route, against 299). Why those
nets cross the spine there, and whether the reg_clk to clk hold margin
is the cause, was not traced.

The eight iterations ended at 909 violations at 21:40 (2 h 38 min,
beside other runs; round 19's took 2 h 06 min). The continued route
(``make top-route-more``, 16 iterations) started then and was still
running when this record was written; it is not judged here, and round
20 has no sign-off yet.

What comes next
---------------

- Round 20: its detailed route, the continued route, and sign-off,
  against round 17m; the answer to the shift hold (design review S19)
  and the capture path shows only there.
- The continued route was still falling by 10 to 40 violations an
  iteration after 15; with 16 by default it costs about two and a half
  hours on top of the first route's two. Whether the field at x = 320 to
  340 um, which kept 77 of its 82, can be cleared by the router at all
  was not traced.
- The 119 pins over the slew limit on the broadcast wires, unchanged by
  the route. The buffer ECO (``TOP_ECO=buffer``) could now reroute only
  the nets that it changes, in the router's incremental mode, with the
  same freeing of pins without access points.
- ``rst_n`` to ``ev_ready`` in capture: round 20's repair stopped at +26.1
  ps against the modes' bound at global route, with two wire buffers of
  over 100 ps each on the way from the south edge to the west edge.
