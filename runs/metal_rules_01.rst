Metal rules 01: the design rule manual's metal rules over round 22's whole GDS
==============================================================================

The sign-off command's drc check runs the flow's KLayout deck on a sample
of 10 um windows: 173 of the top's 864 in round 22's sign-off, so most of
the die is not read there. Of the deck's rules, the M1 to M3 spacing rules
drop every marker that touches an edge of the class that another of them
is for, so a gap between a wire's end and another wire's side (tip to
side, 25 nm in the ASAP7 design rule manual, Table 3.12.1) is reported by
none of them. ``scripts/check_metal_rules.py`` stands in for both gaps on
the routing layers: the manual's spacing rules of M2 and M3 (S.1 to S.6,
by the lengths of the facing edges), and of M4 to M7 the spacing across
and along the tracks (S.1, S.2) and the rule that the layer may not bend
(AUX.3), over the whole GDS of each level. It is part of ``make
own-checks`` (``make metal-rules``).

The check's test (``make metal-rules-fault``, in CI) draws every case at
its rule's limit, which passes, and 1 nm inside it, which fails with one
marker each; a missing GDS or layer stops it. The flow's deck, run by
hand with KLayout on the same failing cases, reported none of the M2 and
M3 cases of S.1 to S.5 (it reported S.6, and the M4 to M7 cases).

The layouts
-----------

Both levels were built again from an empty build folder with the flow of
commit 30ee304 (``make tile-views``, then ``make top-views``; tile 8
threads, top 7, route and ECO 12): round 22's layouts. The tile routed
with no violation; the top's detailed route ended with the same 317
violations as round 22 (``5_route_drc.rpt``: Short 156, Lef58EolKeepOut
96, Metal Spacing 24, Lef58SpacingEndOfLine 21, Lef58CutSpacingTable 10,
Recheck 8, Cut Short 2).

The top
-------

``python3 scripts/check_metal_rules.py --gds .../adt_top/base/6_final.gds
--top adt_top --jobs 10``, 216 windows of 20 um, 40 s::

    M2.S.4         11 (6 under 18 nm), first at (200.448, 72.477)
    M3.S.2       9386 (7 under 18 nm), first at (4.923, 9.990)
    M3.S.4          6 (4 under 18 nm), first at (200.313, 72.465)
    M3.S.5          1 (1 under 18 nm), first at (338.766, 75.084)
    M4.S.2          8 (3 under 18 nm), first at (200.379, 71.868)
    M5.AUX.3        2 (0 under 18 nm), first at (192.960, 70.443)
    M7.AUX.3        4 (0 under 18 nm), first at (289.856, 24.805)
    check_metal_rules: FAIL, 9418 markers in 7 rules

(every other rule: 0). The markers fall in two groups.

**61 markers at the router's violations.** Each lies within 0.2 um of a
violation of ``5_route_drc.rpt``: M2.S.4 11, M3.S.2 29, M3.S.4 6, M3.S.5
1, M4.S.2 8, M5.AUX.3 2 and M7.AUX.3 4. Among them:

- M7 at (289.856, 24.805) and (322.304, 24.805) um: the signal wires of
  ``u_control/spy_window_rdata[7]`` and ``[3]``, 32 nm wide on M7 from
  the die's south margin up to y = 24.928 um, run 123 nm into the end of
  a VDD strap (289.652 to 290.196 um, from y = 24.805 um). The router
  reports both as shorts to VDD on M7, M6 and V6. The "bend" is the
  outline of the shorted shapes.
- M5 at (192.960, 70.443) and (192.960, 70.497) um: the wire of
  ``tile_rst_n[1]`` overlaps by 10 nm a VDD fill shape (DRCFILL) of a
  spine stack's M5 landing; the router reports a short to VDD.
- M3 at (338.766, 75.084) um (12 nm between a VSS landing and
  ``net1749``), at (252.297, 77.784) um (14 nm between the end of
  ``shift_enable``'s wire and a VSS landing), and M2 at (335.979, 75.447)
  um (8 nm between two nets of column 2): the router's Metal Spacing,
  Short and end-of-line violations.

**9,357 markers elsewhere, all M3.S.2**, with gaps of 18 nm (23), 19 nm
(7,920) and 24 nm (1,414): the 34 nm ends of the M3 landing shapes of the
supply stacks (the arrays ``VIA23_1_7_78_78`` and ``VIA34_1_7_78_78``,
496 by 34 nm, from the M2 rails to the M7 straps) face the sides of
vertical M3 signal wires closer than the manual's 25 nm for a tip. The
technology LEF gives the router an end-of-line spacing of 25 nm only for
ends narrower than 25 nm, so the router takes an end of 34 nm as a side
and keeps 18 nm. The router reports none of these.

The tile
--------

``python3 scripts/check_metal_rules.py --gds .../adt_tile/base/6_final.gds
--top adt_tile --layers "M2 M3 M4 M5 M6"``, 28 windows::

    M3.S.2        990 (0 under 18 nm), first at (3.627, 44.566)
    check_metal_rules: FAIL, 990 markers in 1 rules

All 990 have a gap of 19 nm, between the 34 nm end of an M3 landing of
the tile's supply stacks (the M2 rails to the M5 straps) and an M3 signal
wire, the same cause as the top's 9,357. The tile's sign-off passes:
its drc check reads a sample of windows and the flow's deck does not
report tip-to-side gaps.

A stock block
-------------

The requirements hold DRC to no class of error beyond a stock block's. The
flow's own example block on the same platform, ``gcd`` of the installed
flow's asap7 designs, was built with the flow's defaults (``make
DESIGN_CONFIG=./designs/asap7/gcd/config.mk`` in the flow's folder, with a
work folder outside the repository, 4 threads). Its detailed route ended
with no violation (``5_route_drc.rpt`` empty). The check on its GDS,
``python3 scripts/check_metal_rules.py --gds .../gcd/base/6_final.gds
--top gcd --layers "M2 M3 M4 M5 M6"``::

    M3.S.2 0.7740 2.6830 0.7950 2.7170 21.00
    M3.S.2 0.7740 6.4630 0.7950 6.4970 21.00
    M3.S.2 6.1740 1.0630 6.1950 1.0970 21.00
    ... (8 in all, every one 21 nm)
    check_metal_rules: FAIL, 8 markers in 1 rules

The first lies between the M3 landing of VSS's ``VIA23``/``VIA34`` stack
on the M2 rail at y = 2.700 um (x = 0.794 to 0.886 um, y = 2.683 to 2.717
um, read from ``6_final.odb``) and the side of ``net45``'s M3 wire, which
ends at x = 0.774 um. These are the same shapes and the same rule as the
tile's 990 and the top's 9,357: a stock block breaks this class too, so
those markers are within the DRC target. The top's 61 markers at the
router's violations are not of this class, and stay misses.

The sign-off command's drc with other windows
---------------------------------------------

``signoff run signoff/adt_top.toml --only drc --seed 1 -j 6 --out
build/signoff/adt_top_drc_seed1`` (signoff 1.6d) drew other windows of the
same GDS and failed on four rules beyond the default run's two::

    fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (192.96, 70.44), (192.96, 70.50)
    fail rule/M7.AUX.3: 2 of 'M7 may not bend' at (322.30, 24.80), (322.34, 24.80)
    fail rule/V6.S.1-2-3: 2 of 'Min. spacing between V6 : 45nm' at (322.28, 24.91), (322.32, 24.95)
    fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (335.89, 75.47) ...
    fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (335.89, 75.47)
    note: the deck ran on 173 of the die's 864 windows; --seed draws others
    SIGNOFF FAIL adt_top (not signed off): 0 passed; failed: drc

Every one lies at the router's violations. It reported no M3 marker in
its windows. The rows of ``signoff/pending`` name the items that the
default windows fail; the others are under the rows ``metal_rules`` and
``drc_whole_die``.

What stays open and what was not done
-------------------------------------

- Both levels' GDS break the manual's M3 tip-to-side rule (S.2) at the
  ends of the supply stacks' landing shapes: 9,357 places at the top
  outside the router's violations and 990 in the tile. The stock block
  ``gcd`` breaks the same rule at the same shapes (above), so this class
  meets the DRC target; the markers stay in the check's output.
- The top's 61 markers at the router's 317 violations, the issue's
  places among them, stand as the router left them (rows
  ``adt_top:routing:rules/*``, ``adt_top:routing:shorts`` and
  ``adt_top:lvs:shorts``). No route or ECO was tried.
- The check reads M2 to M7 only. M1, the vias, widths, areas, the M4 to
  M7 rules for tips on adjacent tracks and parallel run length, and M8
  and M9 are not read over the whole die; for those only the sign-off
  command's windows stand.
