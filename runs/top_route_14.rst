Top route 14: the core reset RTL laid out, and the clock trunk routed alone (round 22)
======================================================================================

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

The rebuild
-----------

The build folder of the runs above was lost with the machine that held
it. ``make tile-views`` and ``make top-views`` then ran again from an
empty build folder at commit 30ee304 (the flow of c1483cc, with
``TOP_DRT_MORE_ITER`` 0 by default), at the same thread counts: 8 for the
tile, 7 for the top's steps and 12 for its detailed route and ECO. They
repeated the runs above to the figure: the tile's sign-off (``signoff
run signoff/adt_tile.toml -j 4``) printed the same figures and ``SIGNOFF
PASS adt_tile``, the top's global route read hold -12.19 ps after the
repair with the trunk check passing, and the detailed route's counts at
the end of each iteration were again::

    21267 6605 5954 1444 807 519 418 347 317

The tile took 48 min from synthesis to its views, and the top 1 h 24 min
from synthesis to the end of the detailed route. The runs below start
from this build.

Fill, threshold ECO, final step and views
-----------------------------------------

``make top-views`` went on from the eight-iteration route
(``TOP_DRT_MORE_ITER=0``): the fill (the tiles' 8 padding failures of
``check_placement`` and no other), the threshold ECO (``TOP_ECO=vt``,
12 threads) on parasitics extracted in a session of its own, the final
step with the tile's GDS, and the LEF, chain file, BIST SVF and Liberty at
SS and FF, each corner in a session of its own. The ECO, in the flow's
view with extracted parasitics::

    top eco vt: before the swaps, with extracted parasitics
    worst slack max -63.2
    worst slack min -23.0
    top eco vt: after the setup swaps
    worst slack max 2.8
    top eco vt: after the hold swaps
    worst slack max 2.8
    worst slack min -19.4
    top eco vt: standard cells by flavour (no fillers, taps or decaps): R 16731, L 9818, SL 6189
    top eco vt: wires unchanged (4576792 words of encoding)

The hold swaps stopped at -19.4 ps: their fifth round swapped none of
the 352 cells on the 79 paths still failing. The final step's report
(``6_finish.rpt``) reads setup +2.82 ps and, at FF, hold -14.73 ps into
the lockup latch ``scan_lockup_15_1``. The extraction and the ECO took 6
min, the final step and the views 5 min more.

The top's sign-off
------------------

``signoff run signoff/adt_top.toml -j 8 --record`` on round 22's final
database, signoff 1.6d, 28 min, with the pending list of round 21::

    OPEN  placement    3 of 4 items passed
    OPEN  electrical   13 of 25 items passed
    OPEN  slack        86 of 90 items passed
    OPEN  lvs          6 of 7 items passed
    OPEN  equiv        5 of 6 items passed
    OPEN  macros       18 of 19 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.1371 % (at most 2), 15 mV at u_sequencer/hold3625 (136.269, 78.57)
    OPEN  rtl          5 of 6 items passed
    OPEN  routing      4 of 25 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (335.89, 75.47) in adt_top, ...
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (335.89, 75.47) in adt_top
    SIGNOFF FAIL adt_top (not signed off): 19 passed; failed: ir, drc; open:
    equiv, rtl, placement, macros, routing, lvs, slack, electrical

Every other check passed: size, structure, design, grid, crossings,
parasitics, corners, bench, coverage, clocks, constrained, sdc,
exceptions, gatesim, power, levels and goals. The figures::

    setup_slack_ns=0.002819 hold_slack_ns=-0.011749 synth_cells=23298
    placed_cells=32738 all_levels_cells=213651 cell_area_um2=5161.8
    wire_length_um=4.8253e+05 router_violations=312 power_mw=56.037
    ir_drop_pct=2.137 drc_violations=7 clock_skew_ns=0.158
    mutants 29 of 30 (all), 20 of 20 (control)

Setup is met in every mode and corner (+2.8 ps at SS), and
``rst_n`` to ``ev_ready`` in capture with it. Hold misses by 11.7 ps at FF
in every mode on 8 endpoints, worst from
``u_control/u_weight/staging_q[84]`` into the lockup latch
``scan_lockup_10_0``. The slew limit is exceeded on 132 pins at SS
(0.634 ns at most, on a column broadcast net), LVS finds 28 shorts and the
routing check 116, all at the router's violations, and the DRC deck's two
failing rules mark 7 places in the spine at x = 335 to 339 um where the
router left violations on the same nets. The static drop on VDD, 2.14%
at a hold buffer in the spine at x = 136 um, is over the 2% limit; VSS
reads 1.81%. The drop rests on the SRAMs' typical Liberty, so it is an
estimate, and why it rose from round 21's 1.86% was not traced. Power is
56.0 mW (an estimate on the same grounds).

Equivalence and the RTL check judged every item on this netlist of the
RTL of commit 65fbf6d::

    equiv ports      pass  the same port bits as the synthesised netlist
    equiv outputs    pass  68 of 68 outputs proved equal to the synthesised netlist
    equiv registers  pass  6325 of 6325 registers' next states proved equal
    equiv clocks     pass  6325 of 6325 registers' clocks and edges proved equal
    equiv resets     pass  6325 of 6325 registers' resets and sets proved equal
    equiv macros     fail  64 of 2616 macro inputs differ: u_tile_7/scan_in[0], ...
    rtl   ports, outputs (68 of 68), registers, clocks, resets (6314 of 6314): pass
    rtl   macros     fail  64 of 2616 macro inputs differ from the RTL

Only ``macros`` fails, on the tiles' 64 scan inputs, the 'tool:' rows.
The two tool rows of placement and macro overlap failed again as before
(the 8 tiles' padding; 78,750 bounding-box overlaps).

The misses went onto ``signoff/pending`` with round 22's figures, each
row narrowed to the items that fail (``slack:hold/*``,
``electrical:slew/*``, ``routing:rules/*`` and ``routing:shorts``), with
new rows for ``ir:drop/VDD`` and the two DRC rules. The sign-off run
again with that list (``--out build/signoff/adt_top_open``)::

    OPEN  ir           1 of 2 items passed
    OPEN  drc          3 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN adt_top (not signed off): 20 passed; open: equiv, rtl,
    placement, macros, routing, ir, drc, lvs, slack, electrical; not
    applicable: frozen, antenna, rebuilt, faults

with the same figures as the first run (29 min). Its record check
compared them with ``runs/signoff.csv`` as the first run wrote it.

Own checks on round 22
----------------------

The commands of ``make own-checks`` on round 22's final databases, run
beside the sign-off (flat timing after it, since it reads the sign-off's
parasitics):

- ``scripts/check_floorplan.tcl`` on the tile: ``FLOORPLAN PASS``.
- ``scripts/check_top_floorplan.py`` on the placed top: ``PASS (0
  faults)``, every fenced cell in its pocket, channels 5.346 um.
- ``scripts/check_l_overlap.py`` on ``6_final.odb``: 117,339 instances
  against the L of 8 tiles, 0 faults, ``PASS``.
- ``scripts/check_slvt.py``: tile 13.9% SLVT (4,052 of 29,081 cells), top
  18.9% of its own cells (6,189 of 32,738), 14.5% with the tiles (38,605
  of 265,386), ``PASS``.
- ``scripts/check_spine_cuts.py`` on ``6_final.odb``: 234, 428, 420 and 414
  routed nets at P0 to P3 against a budget of 583, ``PASS``.
- ``scripts/scan_shift.py`` on the tile's final netlist: 8 chains of 498
  and 499 flops shift as listed, spread 0.20%, ``PASS``.
- ``scripts/scan_shift.py`` on the top's final netlist with the tile's and
  the SRAMs' models: 32 chains of 1,191 to 1,193 flops shift as listed,
  spread 0.17%, ``PASS``.
- ``scripts/four_state.py`` on the tile's final netlist: ``PASS``, every
  judged output known after reset.
- ``scripts/four_state.py`` on the top's final netlist with the tile's:
  ``PASS``; ``ev_ready``, ``res_valid``, ``reg_ack`` and ``tdo`` known and
  ``res_data`` and ``reg_rdata`` zero while idle, from reset on.
- ``scripts/flat_timing.py`` (``make flat-timing``, 3 sessions at a time,
  on the sign-off's SPEF of each level) fails::

      mode     corner  setup WNS   setup TNS  hold WNS
      func     SS            2.8         0.0     -14.6
      shift    SS         4108.1         0.0     -16.3
      capture  SS            2.8         0.0     -14.6
      bist     SS            2.8         0.0     -14.6
      func     FF          133.0         0.0     -29.5
      shift    FF         4662.5         0.0     -31.2
      capture  FF          133.0         0.0     -29.5
      bist     FF          133.0         0.0     -29.5

  The worst hold paths: at FF from ``u_tile_1``'s scan flop
  ``u_feature_buffer.g_half[0].g_beat[4].row[37]`` into
  ``scan_lockup_8_1`` (func, capture, bist) and from ``scan_en`` (shift);
  at SS from ``scan_in[30]`` and from ``scan_en`` in shift. Setup is met.

What stays open and what was not done
-------------------------------------

- Round 22's top is the database to be handed off and is not signed
  off: the misses above are the rows of ``signoff/pending``.
- No further route or ECO was tried on it. The hold misses that the
  threshold ECO left (-11.7 ps at sign-off, -31.2 ps flat), the 317
  router violations and the 132 slew pins stand as they are.
- The cause of the 98 violations at the spy buffer's wrapper and of the
  IR hot spot at x = 136 um was not traced.
- The DRC deck ran on 173 of the die's 864 windows, as the sign-off
  draws them, and asap7 has no LVS deck: the LVS check traced metal and
  vias to the cells' pins and extracted no device.
- ``make signoff`` was not run as one command; its steps were run one by
  one as above.
