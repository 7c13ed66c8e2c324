Top route 11: round 19, main's flow with the keep-out and without the slew margin, and the fill under the keep-out
==================================================================================================================

Round 19 builds the top again from synthesis, on round 17's signed-off
tile, with the flow of commit a8a4d87. Against round 17
(``runs/top_route_09.rst``) that flow has:

- the flow's constraints of commit e93a866 (scan inputs into the register
  port under ``reg_clk``'s period) and the flow-only bound from ``rst_n``
  to ``ev_ready`` 100 ps short of the modes' (commit 84d731b);
- no slew or capacitance margin (taken out again in commit 09287ce after
  round 18, ``runs/top_route_10.rst``);
- hard placement blockages under the stacked M7 straps over the tiles' pin
  fields (``flow/scripts/top_stack_keepout.tcl``, design review S18) and a
  reach of 1,000 sites and 200 rows for the clock tree's legalization;
- the global route's check of the clock trunk
  (``scripts/check_clock_trunk.py``, design review S17).

Round 19: the build
-------------------

``make top-views TOP_CORES=7`` on the branch ``round19`` at commit
a8a4d87, in ``build_r19`` (round 17's tile copied there, its stages
current), 7 threads a stage and 12 for the detailed route and the ECO.
Stages ended at 10:33 (synthesis), 10:37 (floorplan), 10:44 (placement),
11:00 (clock tree), 11:53 (global route with repair), 13:58 (detailed
route, 2 h 06 min, 23.2 GB at most) and 14:12 (ECO, final report and GDS).

Placement's repair found 518 slew violations and inserted 1,548 buffers in
518 nets, as in round 17; the keep-out put 1,704 blockages (row pieces)
under the stacked straps, as in round 18b.

================================  ===============  ===============  ===============
at                                round 17         round 18         round 19
================================  ===============  ===============  ===============
clock tree: setup, hold           -188.3, -35.2    +9.3, +8.5       -145.3, +4.8
clock tree: hold buffers          5,351            3,052            2,718
global route: overflow (final)    6                34               15 (14 on M6)
global route: wire, first route   543,621 um       559,537 um       564,339 um
global route: setup, hold         -202.2, -33.3    +22.5, -35.5     -0.1, -0.8
trunk check at global route       14.9 um          75.3 um          4.7 um (PASS)
================================  ===============  ===============  ===============

(setup and hold in ps, in the flow's own view with its constraints.) The
trunk check passed::

    clk_spine: pins x 260.0-396.1 y 75.3-75.6, guides x 259.9-395.6 y 70.7-75.8, 4.7 um outside: ok
    clk_trunk: pins x 260.0-269.7 y 1.1-75.6, guides x 259.9-270.2 y 0.6-75.8, 0.5 um outside: ok
    check_clock_trunk: PASS, 4 trunk nets within 20 um of their pins

The global route's repair::

    [INFO RSZ-0034] Found 360 slew violations.
    [INFO RSZ-0038] Inserted 673 buffers in 360 nets.
    [INFO RSZ-0094] Found 289 endpoints with setup violations.
        final | ... | -3.040 | -3.0 | -3.0 | 50 | ev_ready
    [INFO RSZ-0046] Found 643 endpoints with hold violations.
        final | ... | -1.000 | -1.000 | g_column[1].u_column/bc_centroid[54]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 156 hold buffers.
    worst slack max -0.12
    worst slack min -0.82

With the trunk on its course and timing within a picosecond in the flow's
view, the detailed route went on.

Round 19: route and ECO
-----------------------

Detailed route: 21,565 violations after the first pass, then 6,908, 6,193,
1,980, 1,251, 953, 727, 710 and 611 after the eighth (round 17: 20,801 down
to 390; round 18: 22,588 down to 1,863), 506,380 um of wire (round 17:
487,991). Of the 611, 575 lie in the spine's band at y = 68 to 82 um and 80
name a supply net; by type 280 shorts, 194 end-of-line keep-outs, 47
metal spacing, 45 end-of-line spacing and 33 cut spacing; by layer 260 on
M2, 151 on M4 and 138 on M3:

=================  ==========  ========  ========
x on the die (um)  round 17    round 18  round 19
=================  ==========  ========  ========
320 to 340         79          392       256
240 to 260         58          346       193
180 to 200         86          708       90
=================  ==========  ========  ========

.. image:: img/top_route_11_r19_drc.png

(black: the router's violations; ``flow/scripts/top_picture.py`` on the
final database with the router's report.)

So the keep-out did not lower the router's count against round 17: column
1's field (x = 180 to 200 um) holds about as many as in round 17, and the
fields of columns 2 and 3 (x = 240 to 260 and 320 to 340 um) hold three
times as many. Where the cells that the keep-out turned away were placed
instead was not counted.

The threshold ECO, on the routed extraction with the flow's constraints::

    top eco vt: before the swaps, with extracted parasitics
    worst slack max -138.1
    worst slack min -26.0
    [INFO FLW-1177] top eco vt: setup, 229 paths, 544 cells, 274 swapped, 8 taken back
    top eco vt: after the setup swaps
    worst slack max -93.6
    [INFO FLW-1177] top eco vt: hold, 214 paths, 1147 cells, 222 swapped, 0 taken back
    top eco vt: after the hold swaps
    worst slack max -93.6
    worst slack min -17.9
    tns max -5644.7
    [INFO FLW-1178] top eco vt: standard cells by flavour (no fillers, taps or decaps): R 19206, L 10153, SL 6404
    [INFO FLW-1187] top eco vt: wires unchanged (4849771 words of encoding)

In the ECO's own view the worst setup path (-93.6 ps) runs from the
sequencer's ``active`` register through a long wire to the glue gate that
forms ``engine_drained``, and on through the register file's bias write
into the bias bank's clock gates; sign-off finds the same path below.

Round 19: sign-off
------------------

``signoff run signoff/adt_top.toml -j 6 --record`` on the branch
``round19`` at commit a8a4d87, on round 19's final database, with round
17's tile and its signed-off report, signoff 1.6d, 60 minutes::

    PASS  lock, size, design, structure, grid, parasitics, corners,
          crossings, coverage, bench, gatesim, constrained, sdc,
          exceptions, power (58.71 mW), mutants, levels, goals
    FAIL  lvs         wells: 261 n-wells reach no tap (fill every row), all
                      in the spine; shorts: 69
    FAIL  clocks      slew/TT: 67.837 ps (at most 60),
                      g_column[3].u_column/lower_chain[15]/CLK, 14 of 6,385
                      pins over (func, shift, capture, bist); port_skew: 84.5
                      ps at SS (at most 47.05), 2 of 582 port registers over
    FAIL  ir          drop/VDD: 2.5921 % at wire1893 (536.112, 77.49);
                      drop/VSS: 2.0544 % at clkbuf_leaf_31_clk_pocket_1
                      (155.952, 64.26) (estimates)
    OPEN  placement, macros (82,416 overlaps), equiv, rtl   the tool rows
    OPEN  routing     4 of 28 items passed; 608 markers, 287 shorts
    OPEN  drc         3 of 8 items passed; 29 markers in 5 rules (M4.S.2 22,
                      V4.S.1-2-3 3, M4.AUX.3 2, V3.W.1 1, V5.S.1-2-3 1)
    OPEN  electrical  slew/func/SS: 138 pins over, 0.73 ns at most
                      (g_column[1].u_column/bc_weight[0]/D)
    OPEN  slack       setup/func/SS: -0.093641 ns (u_sequencer/active to
                      u_bias_bank/g_entry[5].u_gate/u_icg/ENA; 116 endpoints,
                      -5.588 ns in all; capture and bist the same);
                      hold/func/FF: -0.007499 ns (u_sequencer/tag_a[0] to
                      g_column[0].u_column/bc_tag[0]/D, 24 endpoints);
                      hold/shift/FF: -0.017944 ns (the register port's held
                      write data to the register file, 74 endpoints)
    SIGNOFF FAIL adt_top (not signed off): 18 passed; failed: ir, lvs,
    clocks; open: equiv, rtl, placement, macros, routing, drc, slack,
    electrical

The wells item, new in this round, is the keep-out's doing: the filler
cells do not enter a hard placement blockage, so every blocked row piece
under a stacked strap was left empty after routing, and the row's n-well
there was cut off from its taps. Round 18b, the only other database with
the keep-out, never reached sign-off. The fill step now takes the
keep-out's blockages off before it places the fillers, as a stage of its
own (commit 86670e2, ``flow/scripts/top_stack_release.tcl``), so that a
change to it keeps the detailed route: round 19f below.

The paths:

- Setup at SS, -93.6 ps on 116 endpoints: ``u_sequencer/active`` reaches a
  wire buffer (``wire9370``, BUFx16f) that the global route's repair
  placed at (190.8, 31.9) um, about 43 um south of the spine, whose net to
  the glue gate ``_02_`` at (291.1, 66.7) um and a register-file gate
  routes 318 um and arrives with 526 ps of slew (175 ps of wire delay);
  from there the register file's bias write fans out to the bias bank's
  clock gates. Round 17 met setup at SS in func; what placed the buffer
  so far from both ends was not traced.
- Hold at FF in func, capture and bist, -7.5 ps on 24 endpoints, from the
  sequencer's tag register into column 0's broadcast tag registers.
- Hold at FF in shift, -17.9 ps on 74 endpoints, the register port's held
  write data into the register file, the paths of rounds 14 to 17
  (round 17: -17.0 ps on 50).
- Clock slew at TT: the tree's delay buffer ``delaybuf_10_clk`` at
  (406.1, 75.9) um drives 17 flops of column 3 spread over 65 um of the
  spine on 82 um of wire; the farthest, ``lower_chain[15]`` at x =
  470.8 um, sees 67.8 ps against 60 ps. Port skew: column 3's
  ``bc_weight[100]`` latest at SS (845.1 ps against a mean of 760.6 ps),
  2 of 582 registers over.
- IR drop on VDD at a wire buffer at the die's east edge of the spine
  (x = 536.1 um), 2.59% against 2%; VSS at pocket 1's clock leaf buffer,
  where round 17 read 1.99%. Power is 58.71 mW against round 17's 55.91.

Against rounds 17 and 18 (``runs/top_route_09.rst``,
``runs/top_route_10.rst``):

==============================================  ======================  ======================  ======================
item                                            round 17                round 18                round 19
==============================================  ======================  ======================  ======================
setup in capture, ``rst_n`` to ``ev_ready``     -30.4 ps                +103.1 ps               +42.8 ps
setup, SS, func, capture, bist                  met                     -84.0 ps (9)            -93.6 ps (116)
hold, FF, func, capture, bist                   -4.6 ps (3)             -81.2 ps (601)          -7.5 ps (24)
hold, FF, shift                                 -17.0 ps (50)           -81.2 ps (650)          -17.9 ps (74)
clock slew, TT                                  met                     met                     67.8 ps, 14 pins
port skew of ``clk``, SS                        met                     64.8 ps                 84.5 ps, 2 registers
slew, SS                                        119 pins, 0.637 ns      83 pins, 0.670 ns       138 pins, 0.730 ns
router violations                               390                     1,863                   611
routing check markers, shorts                   358, 170                not listed, 698         608, 287
DRC markers                                     18 in 5 rules           104 in 13 rules         29 in 5 rules
LVS shorts                                      44                      131                     69
LVS wells                                       met                     met                     261 without a tap
IR drop, VDD and VSS (estimates)                1.86%, 1.99%            1.78%, 1.52%            2.59%, 2.05%
power                                           55.91 mW                56.04 mW                58.71 mW
cell area of the top's own                      5,179.6 um2             5,272.4 um2             5,443.0 um2
==============================================  ======================  ======================  ======================

(In brackets, endpoints or registers over.)

Own checks on round 19's final database and netlists
(``own_r19``, beside and after sign-off):

=====================================  =========================================
check                                  result
=====================================  =========================================
``scripts/scan_shift.py``              PASS: 32 chains, 1,191 to 1,193 flops
                                       (spread 0.17%)
``scripts/four_state.py``              PASS: every judged output known after
                                       reset
``scripts/check_l_overlap.py``         PASS: 0 faults, 121,798 instances
``scripts/check_spine_cuts.py``        PASS: 244, 444, 419, 411 nets against
                                       583 at P0 to P3
``scripts/check_slvt.py``              PASS: top 17.9% of its 35,763 cells,
                                       14.5% of 268,411 with the tiles
``scripts/flat_timing.py``             FAIL: setup -93.6 ps at SS in func,
                                       capture and bist (as sign-off); hold
                                       -24.1 ps at FF in func, capture and
                                       bist from a tile's scan flop
                                       (``u_tile_0``) into
                                       ``scan_lockup_0_1``; -33.0 ps at FF
                                       and -23.3 ps at SS in shift from
                                       ``scan_en``
=====================================  =========================================

Flat timing's hold miss into the lockup latch after a tile's chain is the
one of rounds 14 and 17 (round 17: -18.7 ps into ``scan_lockup_8_1``),
which sign-off with the tile's views does not see; the shift-mode misses
from ``scan_en`` come from flat timing's own mode, which gives ``scan_en``
the scan inputs' budget once its case is lifted.

Round 19f: the fill redone on round 19's routed database
--------------------------------------------------------

The fill stage of commit 86670e2 takes the keep-out's blockages off and
then places the filler cells; the detailed route is a stage of its own,
which that change leaves current. It was run on a copy of round 19's work
folder (``build_r19f``, the branch ``round19f`` at a8a4d87 with the three
files of 86670e2), with the route stage's stamp written for the new
stage's inputs (the detailed route's own inputs, the global route's
stamp, ``top_drt_layers.tcl`` and ``top_place_check.tcl``, are those of
round 19), then ``make top-views TOP_CORES=7``::

    stage: route.sha is current
    [INFO FLW-1201] stack keep-out release: 1704 placement blockages taken off before the filler cells
    [INFO DPL-0001] Placed 80068 filler instances.
    [INFO FLW-0995] top fill: check_placement has 8 padding failures on tiles and 0 others

(round 19: 80,098 fillers; fewer and wider cells now fill the rows without
the blockages' cuts). The threshold ECO ended as in round 19 (setup -93.6
ps, hold -17.9 ps in its view, TNS -5,644.7 ps), and no instance stands on
a tile's L (``scripts/check_l_overlap.py``: 121,768 instances, 0 faults).

``signoff run signoff/adt_top.toml -j 6 --record`` on the branch
``round19f`` (commit a8a4d87 with the files of 86670e2), 63 minutes, beside
round 19's flat timing::

    PASS  the same 18 checks as round 19
    OPEN  lvs         6 of 7 items passed; the wells item passes, shorts: 69
    FAIL  clocks      as round 19 (slew 67.837 ps at TT, port skew 84.5 ps)
    FAIL  ir          drop/VDD: 2.4514 % at wire1893 (536.112, 77.49);
                      drop/VSS: 2.0544 % (estimates)
    OPEN  placement, macros, equiv, rtl, routing (608 markers, 287
          shorts), drc (29 markers in the same 5 rules), electrical,
          slack   as round 19
    SIGNOFF FAIL adt_top (not signed off): 18 passed; failed: ir, clocks;
    open: equiv, rtl, placement, macros, routing, drc, lvs, slack,
    electrical

So the fill mends the wells, and the LVS check is open only on the
router's shorts. The rows ``adt_top:clocks:slew/*`` and ``adt_top:ir:*``
were added to the pending list after this run, so its verdict stays
``SIGNOFF FAIL``; ``runs/signoff.csv`` holds this run's figures.

What comes next
---------------

- The keep-out: round 19 gives no sign that it lowers the router's
  violations, and the next top could be built without it to compare
  like with like against round 17.
- The wire buffer ``wire9370``, 43 um off the spine, which sets the setup
  miss; why the repair or the legalizer put it there was not traced.
- The clock tree's delay buffers in the spine (``delaybuf_*_clk``), one of
  which spreads 17 flops over 65 um (clock slew at TT).
- VDD drop at the spine's east end, with 5% more power than round 17.
- The buffer ECO, never yet run to its end, for slew on the broadcast
  wires and the hold misses that flavour swaps cannot mend.
