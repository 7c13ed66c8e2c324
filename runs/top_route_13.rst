Top route 13: the buffer ECO routed to its end on round 17m (round 21)
======================================================================

Round 17m (``runs/top_route_12.rst``) left hold misses at FF in func and
shift, 119 pins over the slew limit and ``rst_n`` to ``ev_ready`` 40 ps
short in capture. None of these can be mended by a threshold swap, and
the buffer ECO (``TOP_ECO=buffer``) that could had never run to its end:
on rounds 15 and 17 its router stopped on a pin without access points
(DRT-1231), and the retry on round 17 was stopped unfinished with 16,492
violations after its first pass. Round 21 runs that ECO on round 17m's
routed, filled database, with three changes (commit fbc4f46):

- The nets of cells within 1 um of a changed cell are no longer freed by
  default (``TOP_ECO_NEAR``, 0). On round 17 that rule freed 1,885 nets,
  and the pin that stopped the router belonged to a flop that no new cell
  stood within 2 um of.
- The worst setup endpoint is repaired too, between the slew and the hold
  repair (``repair_timing -setup -repair_tns 0``), for the capture path
  that a swap cannot shorten.
- The retry on DRT-1231 is one procedure (``flow/scripts/top_drt_retry.tcl``)
  that the ECO and the continued route share.

Round 20, main's flow rebuilt from synthesis, was stopped when the session
that ran its continued route ended: its first continued iteration had
counted 896 violations. It has no sign-off.

The ECO
-------

In a copy of round 17m's work folder (``build_r21``), a checkout of
commit fbc4f46, with ``make -o top-route -o top-route-more top-views
TOP_ECO=buffer TOP_DRT_MORE_ITER=15``. The continued route's and the
fill's stamps were written for round 17m's results (15 iterations), so
that only the ECO, the final step and the views ran. 12 threads::

    top eco buffer: before the repair, with extracted parasitics
    worst slack max -140.0
    worst slack min -48.8
    [INFO RSZ-0034] Found 115 slew violations.
    [INFO RSZ-0038] Inserted 39 buffers in 115 nets.
    [INFO RSZ-0094] Found 36 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 4 buffers.
    [INFO RSZ-0051] Resized 59 instances: 3 up, 0 up match, 0 down, 56 VT
    top eco buffer: after the slew and setup repair
    worst slack max -107.1
    [INFO RSZ-0046] Found 112 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 257 hold buffers.
    [INFO FLW-1146] top eco buffer: 36 cells stood on no row and were moved to the nearest one, 341.3 um in all, at most 35.1 um
    [INFO FLW-1190] top eco buffer: 0 more nets of neighbouring cells to route again
    [INFO FLW-1189] top eco buffer: 312 cells added, 61 resized, 763 nets to route again
    [INFO GRT-0014] Routed nets: 763

The figures are the flow's own view with its constraints: ``rst_n`` to
``ev_ready`` under the flow's bound, 100 ps short of the modes', and hold
from ``reg_clk`` to ``clk`` with 33 ps of uncertainty (design review
S19). The setup repair worked on ``ev_ready`` alone and took it from
-140.0 to -107.1 ps. After it, no other endpoint was under zero in that
view (TNS -769.3 to -107.1 ps); which of its 59 resizes cleared them was
not read.

The router did not stop this time. Its route (``-droute_end_iter 8``)
took 1 h 09 min, 24.5 GB at most, with these counts at the end of each
pass in its log::

    3369 512 363 221 169 158 134 132 103

The first try of this run stopped after the legalization with a Tcl error
(``TypeError in method 'info'``) while the script's checkout was being
switched to another commit. The same script then ran clean up to the
global route in a separate session that stopped there, and again in full
as above. The cause of the first stop was not traced further.

The threshold ECO on the result, with its own extraction::

    top eco vt: before the swaps, with extracted parasitics
    worst slack max -233.0
    worst slack min -2.8
    top eco vt: after the hold swaps
    worst slack max -156.5
    worst slack min 0.0
    [INFO FLW-1178] top eco vt: standard cells by flavour (no fillers, taps or decaps): R 17395, L 9755, SL 6288

Where the router's violations lie (``scripts/route_drc_summary.py``):

=================================  ================  ================
                                   round 17m         round 21
=================================  ================  ================
violations                         257               103
in the spine                       201               52
x = 320 to 340 um, spine           77                36
outside the spine and pockets      41                49
shorts on M2, M3, M4, M6           41, 70, 15, 27    14, 29, 7, 30
=================================  ================  ================

.. image:: img/top_route_13_r21_drc.png

(black: the router's 103 violations; ``flow/scripts/top_picture.py`` on
round 21's final database with the ECO's report.)

Of the 49 outside the spine and pockets, 25 lie at x = 130.6 to 130.9
um, on the east edge of ``u_tile_0`` and ``u_tile_4``: five markers on
each of ``u_bias_bank/net8136``, ``g_column[0].u_column/net7775``,
``u_sequencer/net8126`` and ``u_batch_table/net7502``, and one or two on
``net8114``, ``net444``, ``u_batch_table/net7500`` and ``net8118``. Each
is a short (on ``net8118`` a spacing marker) between the net and the
tile's obstruction on M2 to M6, on nets that run from wire buffers in
the channel at x = 131.8 um over the tile to the west; the router likely
stepped up to M7 just inside the tile's edge, which was not read from the
wires. ``u_bias_bank/net8136``, ``u_sequencer/net8126``, ``net8114`` and
``net8118`` are new, on the ECO's new buffers ``u_bias_bank/wire8137``,
``u_sequencer/wire8127``, ``wire8115`` and ``wire8119``.
``g_column[0].u_column/net7775`` and ``u_batch_table/net7502`` link the
same cells as in round 17m, whose router reported nothing there, and why
their wires were laid again was not read. The other 24 lie between x =
47 and 327 um at y = 14 to 36 um, shorts with VDD or VSS among them;
they were not compared with round 17m's 41.

Sign-off
--------

``signoff run signoff/adt_top.toml -j 6 --record`` in the checkout of
commit fbc4f46 whose ``build`` is ``build_r21``, with round 17's tile,
signoff 1.6d, about an hour::

    PASS  lock, size, design, structure, grid, bench, coverage, crossings,
          parasitics, corners, power, gatesim, constrained, clocks,
          exceptions, sdc, ir, mutants, drc, levels, goals
    OPEN  placement, macros (81,324 overlaps), equiv, rtl   the tool rows
    OPEN  lvs         6 of 7 items passed; 9 shorts, VDD to bc_tag[43] and
                      VSS to centroid_a[48] among them
    OPEN  electrical  slew/func/SS: 83 pins over; worst wire1048/A 0.7083 ns
                      (at most 0.32); 80 at TT, 77 at FF
    OPEN  slack       setup/func/SS: -0.080128 ns, u_sequencer/weight_a[85]
                      to g_column[3].u_column/bc_weight[85] (1 endpoint;
                      capture and bist the same); output_setup/capture/SS:
                      -0.056485 ns, rst_n to ev_ready
    OPEN  routing     4 of 18 items passed; 85 shorts in violations.txt
                      (M6 30, M3 29, M2 15, M4 7, M5 4)
    SIGNOFF OPEN adt_top (not signed off): 21 passed; open: equiv, rtl,
    placement, macros, routing, lvs, slack, electrical

Hold meets in every mode and corner (worst +0.03 ps), where round 17m
missed by 4.9 ps in func and 16.8 ps in shift. IR reads 1.86% (VDD) and
1.99% (VSS), power 55.92 mW (estimates, as round 17m).

The new setup miss runs through ``wire8104``, a buffer that the ECO's
slew repair put at (180.1, 119.3) um in column 1's notch. Its net
(``net8103``) reaches ``wire1048`` at (294.9, 80.5) um, about 154 um
away, and is routed 335.8 um long, and the slew at ``wire1048/A``
(0.708 ns) is the worst of the run. The repair judged the net on
placement estimates, so the detour was not seen. The capture path read
-107.1 ps in the ECO's view under the flow's bound (about -7 ps against
the modes') and came out at -56.5 ps routed, which was not traced.

=================================  ===============  ===============
                                   round 17m        round 21
=================================  ===============  ===============
router violations                  257              103
sign-off routing shorts            56 (35 by item)  85
LVS shorts                         4                9
setup, SS                          -40.0 (capture)  -80.1 (func), -56.5 (capture)
hold, FF                           -4.9, -16.8      met
slew pins over, SS                 119 (0.638 ns)   83 (0.708 ns)
checks passed                      21               21
=================================  ===============  ===============

(ps; the shorts of ``routing/violations.txt`` counted by rule name.)

Own checks on round 21's final database (``build_r21``): scan shift
passes on all 32 chains (spread 0.17%), the four-state simulation, the L
overlap check and the spine cuts (441, 419, 411 and 249 nets against
583) pass, SLVT 18.8% of the top's own cells and 14.5% with the tiles.
Flat timing fails: setup -80.1 ps at SS as sign-off, hold -8.6 ps at FF
in func, capture and bist from ``u_tile_1``'s last scan flop into
``scan_lockup_8_1`` (round 17m: -19.9 ps), and in shift -20.9 ps at FF
and -5.2 ps at SS from ``scan_en``.

What comes next
---------------

- The buffer ECO should judge its own routed result. A second round on
  the routed ECO's extraction would see ``net8103``'s detour and the nets
  that step into the tiles, which placement estimates did not.
- The nets that leave the channel at x = 131 um over ``u_tile_0`` and
  ``u_tile_4`` carry 25 router violations at the tiles' edge. Whether the router clears them given more iterations, or the
  repair must keep such buffers out of the channel, is open.
- Round 20 (main's flow) still needs its continued route and sign-off.
  Its extra violations at x = 240 to 260 um came with a global route
  that put about 13% more demand there (global-route guides of
  ``route.guide`` summed by 20 um column in the spine band), with
  ``3_place.odb`` byte for byte round 17's. Every group of nets there
  gained violations, not only ``u_control``'s. The hold margin's own
  buffers stand outside that window, and whether the margin caused the
  global route to differ was not proved.
- In round 20's tree step, the repair's log reports 3,691 hold buffers
  inserted, but the database after the tree holds 5,472 cells named as
  hold buffers (round 17: 5,351 and 5,351). Record 12's table compares
  the logged figure, and the difference was not traced.
