Top route 02: round 5 to GDS, round 6 with the long nets repaired
=================================================================

Rounds 5 and 6 of the top, from the same RTL (frozen at 5d98df5). Round 5
is routed as it stood at the end of ``runs/top_route_01.rst`` and taken to
GDS and a full ``signoff run``; round 6 changes the legalization of
repeaters and the global route, from a new synthesis on.

Round 5: what the global route's slack was made of
--------------------------------------------------

The slack with global-route parasitics (-991.6 ps setup at SS, -250.4 ps
hold at FF) was read path by path on round 5's ``5_1_grt.odb``
(``estimate_parasitics -global_routing``, ``report_checks``, both corners).

The worst setup path ran from ``u_event_input`` in P0 to a clock gate of
``u_batch_table`` in P3. Its 352 um net ``table_slot[0]`` had four
repeaters (``u_batch_table/wire511`` to ``wire514``), all within 1 um of
each other at the load's end, and its guides were 323 um of M2::

     1  113.5   41.4   44.9  798.0 v u_event_input/_2980_/Y (BUFx5_ASAP7_75t_SL)
     1    2.6  174.1 1411.5 2209.5 v u_batch_table/wire514/Y (BUFx12f_ASAP7_75t_SL)

The repeaters belong to ``u_batch_table`` by hierarchy, so the legalization
step had moved them into P3 with the rest of their module's fence: 387
cells in all, up to 327.7 um (FLW-1000). 1,231 of the 1,446 buffers that the
repair after global placement added were such wire buffers.

The worst hold path (-238.9 ps) ended at a flop of ``g_column[3]`` whose
clock came 272.5 ps late through one buffer: the net ``clk_tap_3`` (five
pins within 65 um) had been routed round the spine's congestion, down to the
die's south margin, along it and back up at the east edge, about 400 um of
M4 and M5.

Round 5's detailed route
------------------------

The routing of round 5 was started again from its ``5_1_grt.odb`` in a
folder of its own, at eight threads, with the router's top layer named M7:
the first attempt had laid 954 um of signal wire on M8, because the detailed
router takes the global router's layer setting, which names M8 (at no
capacity) only to keep M7 open over the tiles
(``flow/scripts/top_drt_layers.tcl``)::

    [INFO DRT-0199]   Number of violations = 22538.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 9031.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 7837.     (iteration 2)

Round 6
-------

Changes, each from a path or report read above:

- Repeaters (``wireN``, ``load_slewN``) stay where repair put them: inside
  a pocket they join it, outside the pockets they stay where a row lies
  under them, and over a tile they go to the nearest row or pocket
  (``flow/scripts/top_detail_place.tcl``). ``check_top_floorplan.py``
  counts them apart from their module's fence.
- The detailed router stops at M7.
- Settings from global route on live in ``flow/top/route.mk``, so that a
  change there reruns only those steps; global route and route are hashed
  stages.

The first run of round 6 (commit 46767c1) resynthesized, since the
configuration had changed, and placed the repeaters as planned::

    [INFO FLW-1143] top detail place: repeaters: 814 join the pocket they stand in, 450 stay outside the pockets, 182 moved off a tile (1945.3 um in all)
    [INFO FLW-1000] top detail place: 99 fenced cells moved into their region, 65.1 um in all, at most 1.3 um
    [INFO RSZ-0032] Inserted 2937 hold buffers.
    worst slack max -5.66
    worst slack min 9.17

After the clock tree, setup was -5.7 ps (round 5: -52.5 ps) and hold
+9.2 ps with placement parasitics, with 2,937 hold buffers (3,913). Global
route left 442 of overflow, and with its parasitics setup was -1006.9 ps and
hold -81.8 ps. The worst setup path now ran four spine-long nets of 250 to
360 ps each, mostly on M2, whose resistance is about four times M6's in the
platform's layer table (46 against 12 ohm/um). The hold misses were in P0's
event assembly rows and the column's stage B, behind a clock net of the
spine again taken round the congestion (``delaybuf_82_clk``, 155 ps at FF).

The same clock-tree database was routed again with the router's
resistance-aware mode for the 10% most critical nets
(``-critical_nets_percentage 10 -resistance_aware``): overflow 420, setup
-452.8 ps, hold -58.9 ps. The worst path was then the broadcast from stage A
in P1 to stage B of column 3, with three repeater hops of 200 to 407 ps. The
flow's own global-route step repairs design rules and timing after routing,
but its incremental routes refuse any overflow (GRT-0116): every call of
``global_route`` sets the router's options afresh, and the flow names them
only on the first. The top's step (``flow/scripts/top_grt.tcl``) now
repairs with global-route parasitics and names the options on each call.
