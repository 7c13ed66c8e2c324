Top route 15: mending round 22's router violations on the routed top
=====================================================================

Round 22's detailed route (``runs/top_route_14.rst``) left 317
violations, and the top's GDS breaks the design rule manual's metal rules
at each of them (``runs/metal_rules_01.rst``): among them the M7 "bends"
at (289.856, 24.805) and (322.304, 24.805) um, the M5 bend at (192.960,
70.443) um and M2 and M3 gaps of 8 to 14 nm in the spine. This run tried
to mend them on the routed database, as a scripted stage, and did not:
the mended route ended with 1,896 violations. Round 22's layout stays the
one to hand off.

Where the violations lie
------------------------

Read from round 22's ``5_route_drc.rpt`` and ``5_2_route.odb``:

- 102 lie at x = 335.4 to 339.0 um, y = 72.7 to 77.7 um in the spine over
  column 2's field, 21 of them naming VSS. The VSS strap on M7 at x =
  338.252 to 338.796 um drops 18 stacks (M2 to M7) to the rails there.
- 97 lie at x = 407.5 to 409.1 um, y = 74.7 to 78.0 um, at the spine's
  edge of pocket P3 above the spy SRAM's north-west corner (408.024,
  73.248 um), 11 of them naming VDD. The VDD strap on M7 at x = 408.452
  to 408.996 um starts at y = 74.76 um, inside the spine, and drops 12
  stacks there.
- 20 lie at x = 192.8 to 201.2 um, beside the VDD strap at x = 192.452
  um, whose spine stacks are where ``tile_rst_n[1]`` overlaps the M5 fill
  of a landing.
- At the die's south, the signal wires of
  ``u_control/spy_window_rdata[7]`` and ``[3]`` and of ``reg_addr[10]``
  climb on M7 over ``u_tile_6`` from the ports' margin and jog on M6 at y
  = 24.912 um, inside the end of a VDD strap on M7 (x = 289.652 to
  290.196 um, from y = 24.805 um, where it meets the M8 strap). The global
  route's last 16 overflows lie there, on M6 (``congestion.rpt``).

The spine's cells there are no denser than elsewhere in it (2 um bins of
the spine hold up to 111 signal pins; the bins at x = 336 um hold 87 and
88): the two large groups lie beside the supply stacks, as the 947 of
round 14's 990 spine violations did beside six straps, whose stacks the
floorplan now takes off (``flow/scripts/top_spine_stacks.tcl``).

The mend
--------

``flow/scripts/top_drt_more.tcl``, the stage after the detailed route,
now first takes off the spine stacks of the straps that
``TOP_MEND_STACKS`` names (default ``{2 66.5 67.1} {3 1.5 2.1}``: the
VSS strap at x = 338.3 um and the VDD strap at x = 408.5 um) and the
wires of every net that the first route's report names (190 nets; the
supply nets keep theirs), and then runs the detailed router for
``TOP_DRT_MORE_ITER`` iterations on the global route's guides. The
strap at x = 192.452 um was left with its stacks, to spare the VDD drop
(2.14% against 2% already).

``make top-route-more TOP_DRT_MORE_ITER=10`` on round 22's routed
database (flow of this record's commit; the stage's 12 threads)::

    [INFO FLW-1221] top detailed route, continued: 2 straps cleared of 203 vias and landing shapes in the spine
    [INFO FLW-1218] top detailed route, continued: 317 violations in the first route's report; 190 of their nets to route again

The router stopped twice on a pin without access points (DRT-1231, on
the scan enable pins of ``u_threshold_bank/g_entry[37].threshold[19]``
and ``u_event_input/g_beat[1].row[46]``, as in round 22's continued
route); the retry freed ``net1713`` and ``u_event_input/net1781`` and
routed again. The counts at the end of each iteration of the last try,
and in the router's final check::

    4911 2341 2224 2063 1961 1940 1928 1914 1896 1878, final 1896

1 h 36 min in all (the last try 1 h 16 min). 1,717 of the 1,896 lie in
the spine, spread along its length; by 10 um of x the most lie at x =
340 um (320), 410 um (154), 360 um (128) and 200 um (101). At twelve of the
places where round 22's GDS breaks the metal rules (the M5 and M7 places
above, the M2 place at (335.979, 75.447) um and eight M3 places in the
spine, 252.297 to 457.281 um) the router's violations within 0.3 um went
from 74 to 86: three places came
clear ((252.297, 77.784), (336.249, 73.575) and (408.321, 74.853) um),
while (407.601, 75.769) um went from 12 to 29, the M5 place at (192.960,
70.443) um from 2 to 4, and the M7 places at (289.856, 24.805) and
(322.304, 24.805) um from 5 and 4 to 10 and 8.

.. image:: img/top_route_15_mend_drc.png

(black: the mended route's 1,896 violations; ``flow/scripts/top_picture.py``
on the mended ``5_2_route_more.odb`` with its report.)

Freed of their wires, the 190 nets (many of them spine-long) were routed
again among the wires of every other net, in a spine already filled to
the router's limit, and the router's repair then reached along the spine.
Taking off the stacks of two straps did not give room enough for that.

What follows
------------

- ``TOP_DRT_MORE_ITER`` stays 0 by default, so the stage passes round
  22's routed database on unchanged, and ``make top-views`` builds round
  22's layout again (below).
- Not tried: keep-outs or a wider clearance of the stacks at the
  floorplan with a full route; moving the ports whose wires climb over
  ``u_tile_6`` into a strap's end; a partial rip-up that frees only short
  nets near the violations. Each needs a route of the top of about 2 h,
  and a sign-off after it.
- The 317 router violations, the 61 metal rule markers at them and the
  rows ``adt_top:routing:*``, ``adt_top:lvs:shorts`` and ``metal_rules``
  of ``signoff/pending`` stand as in round 22.

Round 22 built again after the trial
------------------------------------

With the stage's default (no iterations), ``make top-views`` (this
record's commit; 7 threads, 12 for the ECO) passed round 22's routed
database on unchanged and ran the fill, the threshold ECO, the final step
and the views again, 40 min. The ECO read the same figures as round 22
(setup +2.8 ps, hold -23.0 ps before its swaps and -19.4 ps after, wires
unchanged), and ``scripts/check_metal_rules.py`` on the new
``6_final.gds`` wrote the same 9,418 markers, byte for byte, as on the
session's earlier build.

Sign-off of each level on this build, signoff 1.6d:

- ``signoff run signoff/adt_tile.toml -j 3``: ``SIGNOFF PASS adt_tile``,
  27 passed, setup +33.6 ps and hold +6.9 ps.
- ``signoff run signoff/adt_top.toml -j 8`` (55 min, beside the other
  runs): ``SIGNOFF OPEN adt_top (not signed off): 20 passed; open: equiv,
  rtl, placement, macros, routing, ir, drc, lvs, slack, electrical``,
  every miss on the pending list, with round 22's figures: setup +2.8 ps,
  hold -11.7 ps at FF on 8 endpoints, 132 slew pins at SS, IR drop
  2.137% on VDD (an estimate), 28 LVS shorts, and the drc check's 6
  M4.S.2 and 1 V4.S.1-2-3 markers on its 173 windows (its note: 214,180
  markers in 19 rules that stock blocks break too, not judged). The four
  'tool:' rows (placement padding, macro overlap, and the 64 scan inputs
  in equiv and rtl) failed again in the same way.
