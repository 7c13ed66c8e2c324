Top route 06: the tile's pins spread, round 14
==============================================

Round 13 (``runs/top_route_05.rst``) left 4,984 of its 5,037 detailed-route
violations in the spine, 3,932 of them in column 1's stage B field, where
its global route had overflowed after the repair. In each column the tile's
212 broadcast pins, packed one slot (0.144 um) apart, took 28 um of the
tile's 74 um spine-facing edge, so stage B's registers, their output
inverters and their stubs up and down to the pins stood in that stretch of
the spine, with the whole broadcast and event bus running through it.

Round 14 tries the tile with its pins spread evenly over the edge. It runs
on the branch ``tile-pins`` in a build folder of its own
(``build_tp``), so that the signed-off tile of the main line stays as it is.

The tile, re-pinned
-------------------

``flow/tile/pins.tcl`` (branch ``tile-pins``, commit 286a65c) places the
328 signal pins in the same order, clock first at the notch corner, spread
over the edge one or two slots apart, 0.224 um on average; pins of one
layer stay at least 0.288 um apart. The floorplan check passes
(``scripts/check_floorplan.tcl``: 330 ports on the south edge on M3 and M5,
utilization 58.0%). ``make tile-views`` at 8 threads, beside round 13's
detailed route: the tile's detailed route went 8,138, 886, 514, 10, 0 in 2
h 3 min on the shared machine. ``signoff run signoff/adt_tile.toml`` on it::

    FAIL  slack        43 of 45 items passed, 137 s
      fail setup/func/SS: -0.004489 ns (at least 0), tag[8]$_SDFF_PN0_/QN to
           u_mac_array.g_lane[12].u_lane.feature[6]$_DFF_P_/D; 3 of 8117 endpoints miss
    FAIL  ir           0 of 2 items passed, 1418 s
      fail drop/VDD: 0.41929 % (at most 0.4), 2.93 mV at clkbuf_2_1__f_clk_regs (57.726, 30.51)
      fail drop/VSS: 0.44157 % (at most 0.4), 3.09 mV at clkload4 (57.564, 30.24)
    FAIL  record       15 of 16 items passed, 0 s
      fail wire_length_um: 1.1197e+05, recorded as 1.1569e+05 (within 2.31e+03)
    SIGNOFF FAIL adt_tile (not signed off): 24 passed; failed: ir, slack, record

against the main line's tile: setup +0.9 ps, drop 0.24% and 0.27%. The
re-pinned tile misses setup inside the tile by 4.5 ps, on three endpoints
from the tag's port register, and its drop by 0.02 to 0.04 points, at clock
buffers by the notch corner; its record differs, as a new layout's must.
These are left for the tile's own round; the top below uses its views.

Round 14 at global route
------------------------

``make top-grt TOP_WORK=build_tp/top14`` on the branch at commit adab2e1
(the main line of commit b04a250 merged, so with the pockets' placement of
round 13 and the batch table's write register of commit 0767181), from
synthesis, with the re-pinned tile's views. Stage B now stands under the
pins over the whole edge (2,264 registers in 97 spine rows, 0.01 um from
their pins on average):

=======================================  ==============  ==============
global route                             round 13        round 14
=======================================  ==============  ==============
after the tree, setup / hold (ps)        +0.5 / +8.6     -2.0 / +7.5
overflow after the first route           95              12
before the repair, setup / hold (ps)     -678.9 / -62.3  -607.6 / -19.3
overflow after ``repair_design``         92              12
overflow after the repair                190             13
after the repair, setup / hold (ps)      -94.7 / +4.5    -4.1 / +10.0
=======================================  ==============  ==============

``repair_timing`` reached +0.04 ps before the hold repair (133 buffers)
and legalization left -4.1 ps. The overflow after the repair lies in 11
gcells (``scripts/congestion_summary.py``): seven where no horizontal
track exists (six at the die's south margin under columns 1 and 2, one in
P1), two horizontal in the spine inside P3 and two vertical in P1; none in
a stage B field.

.. image:: img/top_route_06_r14_congestion.png

Round 14's detailed route was started on the branch at 12 threads, since
its global route met the project's bar (13 overflow, seven of them where no
track exists, and -4.1 ps). The router's violations after its first passes:

=========  =======  =========  ========  ========
pass       round 5  round 12b  round 13  round 14
=========  =======  =========  ========  ========
0          22,538   33,479     26,233    21,941
1          9,031    18,076     11,783    6,779
2          7,837    16,259     10,316    6,223
3          3,242    11,063     6,476     2,056
4          1,967    9,622      5,989     1,473
5          1,674    9,053      5,478     1,265
6          1,464    8,351      5,258     1,118
7          1,342    8,120      5,078     1,046
8          1,280    7,595      5,037     1,024
=========  =======  =========  ========  ========

After pass 5 (``scripts/route_drc_summary.py`` on
``5_route_drc.rpt-5.rpt``)::

    violations 1265
    zones: P0 8, P1 4, P2 1, P3 174, other 30, spine 1048
    places (x from, zone): 460 spine 332, 200 spine 207, 120 spine 154, 180 spine 145, 460 P3 145,
      320 spine 142, 240 spine 22, 420 P3 11, ...

Column 1's stage B field, with 3,932 of round 13's violations, holds 22.
What is left lies at the pockets' east edges in the spine (x 180 to 220
beside P1, 320 beside P2, 460 beside P3 and in P3's spine part) and in
column 0's field. The route ended after eight passes with 1,024, in 2 h
21 min (23.0 GB at most), fewer than any earlier round::

    violations 1024
    zones: P0 4, P1 3, P3 133, other 27, spine 857
    places (x from, zone): 460 spine 296, 200 spine 189, 120 spine 139, 320 spine 125, 460 P3 120,
      180 spine 92, ...

.. image:: img/top_route_06_r14_drc.png

(black: a violation after the last pass.) The routed database
(``build_tp/top14``) has not yet been through the ECO, the final step or
sign-off.
