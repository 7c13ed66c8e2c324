Top route 14: the core reset RTL laid out, and the clock trunk routed alone (round 22)
=====================================================================================

Round 22 builds both levels from the RTL of commit 65fbf6d, which takes
the asynchronously asserted core reset out of every strobe, clock-gate
enable and SRAM control and keeps the BIST status through a core reset
(design review S20 and S21). Every earlier round is of the RTL before
that commit. The flow is main's of round 21, with one change at the
top's global route.

The tile
--------

``make tile-views`` from synthesis, 8 threads: routed with no violation.
``signoff run signoff/adt_tile.toml -j 4``, signoff 1.6d::

    PASS  slack        45 of 45 items passed
    PASS  ir           drop/VDD 0.18657 %, drop/VSS 0.20114 % (at most 0.4)
    PASS  mutants      27 of 30 (all), 18 of 20 (control)
    SIGNOFF PASS adt_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=0.033622 hold_slack_ns=0.00686 ...

Setup +33.6 ps at SS and hold +6.9 ps, as round 17's tile. The tile's
RTL did not change.

The clock trunk at global route
-------------------------------

The first global route from the new placement failed the trunk check::

    clk_spine: pins x 135.5-396.1 y 75.3-76.4, guides x 135.1-395.6 y 0.0-80.4, 75.3 um outside: DETOUR
    check_clock_trunk: FAIL, 1 of 4 trunk nets routed more than 20 um outside their pins

A route of that database with no repair after it showed the same detour,
so the router's congestion iterations make it, not the repairs. The
west half of ``clk_spine`` ran down M7 at x = 266 um to the die's south
margin, west on M6 and back up at x = 135 um, about 150 um longer than
the straight path along the spine, whose M4 and M6 the signal wires
fill. With the detour the flow's view read hold -59 ps at FF on 766
endpoints before the repair.

The trunk's four nets are now routed alone, in a session of their own
(``flow/scripts/top_grt_trunk.tcl``), and the full route takes their
routes from there (``top_splice_trunk`` in ``flow/scripts/top_grt.tcl``).
Alone, each runs straight along the spine on M6. Two attempts failed on
the way:

- A second ``global_route`` in the same session, after the trunk's own,
  stopped with ``GRT-0228`` (an edge's usage underflows), so the trunk
  routes in a session of its own.
- With the trunk's routes read in right after the first route, the
  repair that followed stopped with ``GRT-0183`` (heap underflow in the
  3D maze route) on a net of a new buffer: once routes are read from a
  file, the router's state no longer matches them. The routes are
  therefore put in after the repairs.
- Put in after the repairs, the read stopped with ``GRT-0263`` (pin
  ``clk_trunk/Y`` not covered): the repair's legalization had moved
  ``clk_trunk`` by about 2.9 um from where the trunk was routed alone. A
  trunk net whose pins moved now keeps the full route's route, and the
  repaired database is written before the routes are read, so that such
  a stop keeps the repair.

Until then the repairs see the detour, so the step now repairs setup
only. In a probe with the trunk's routes in place, hold before any
repair read -11.2 ps against -59.1 ps with the detour. The tree step has
repaired hold on placement estimates, and the ECO repairs it on the
routed top.

``make top-grt`` (commit c1483cc, 7 threads, 26 min with the trunk's
own session)::

    [INFO FLW-1198] top global route: a pin of clk_trunk moved since the trunk's own route, so it keeps the full route's
    [INFO FLW-1196] top global route: routes of clk_spine, clk_spine_east, clk_spine_west taken from the trunk's own route
    top global route: after repair
    worst slack max 0.00
    worst slack min -12.19
    clk_spine: pins x 135.5-396.1 y 75.3-76.4, guides x 135.1-395.6 y 75.2-76.4, 0.5 um outside: ok
    check_clock_trunk: PASS, 4 trunk nets within 20 um of their pins

The overflow is 17 after the first route and 16 after the repairs, all
on M6. The congestion report that the router prints after the routes
are read back shows almost no demand, because the read resets its own
usage; the guides of all 33,010 nets are written from the routes read.
The flow's view takes ``rst_n`` to ``ev_ready`` under its own bound and
hold from ``reg_clk`` to ``clk`` with 33 ps of uncertainty (design review
S19).

Detailed route
--------------

``make top-route``, 12 threads, 49 min, eight iterations. The counts at
the end of each iteration::

    21267 6605 5954 1444 807 519 418 347 317

Round 17 left 390 after eight. ``scripts/route_drc_summary.py`` on the
report::

    violations 317
    zones: P0 1, P1 11, P3 116, other 37, spine 152
    rules: Short M3 73, Short M2 44, Lef58EolKeepOut M2 39, Lef58EolKeepOut M4 35, Short M6 24, ...
    places (x from, zone): 320 spine 102, 400 P3 98, 200 spine 19, 120 other 16, ...

.. image:: img/top_route_14_r22_drc.png

(black: the router's 317 violations; ``flow/scripts/top_picture.py`` on
``5_2_route.odb`` with the route's report.)

Column 3's spine field at x = 320 to 340 um keeps its 100 or so, as in
every round since 17. New is a group of 98 at x = 400 to 420 um and y =
74.7 to 79.6 um, at the spine's edge of pocket P3 (44 on M2, 28 on M3, 23
on M4), which no earlier round had. Most name nets of the spy buffer's
wrapper (``u_control/u_spy``, whose grant and record logic the RTL change
touched) or ``spy_pointer[6]``, and 11 name VDD. Why its cells crowd
there was not traced.

The continued route (``make top-route-more TOP_DRT_MORE_ITER=8``, 12
threads, 46 min) stopped twice on a pin without access points (DRT-1231,
``u_threshold_bank/g_entry[37].threshold[19]$_DFF_P_/SE``); the retry
freed ``net1713`` and then ``u_event_input/net1781`` and routed again.
Its counts::

    702 635 642 516 483 459 440 428 415

It ends with 415 violations, more than the 317 it started from (123 at
x = 400 um in P3). Round 22 therefore goes on from the eight-iteration
route: ``TOP_DRT_MORE_ITER=0`` now passes the routed database on
unchanged (``flow/scripts/top_drt_more.tcl``).

What was not done
-----------------

- The fill, the threshold ECO, the final step, the views and the top's
  sign-off of round 22 had not run when this record was written, so the
  top of the new RTL has no sign-off, no flat timing and no own checks on
  its final netlist. The equiv and rtl items other than ``macros`` have not
  been judged on a netlist of this RTL.
- The hold that the global route no longer repairs is left to the tree
  step's repair and the ECO. Whether the threshold ECO alone meets it at
  sign-off is open.
- The cause of the 98 violations at the spy buffer's wrapper was not
  traced.
