Top placement 02
================

.. image:: img/top_place_02.png
   :width: 600

The second placement of ``adt_top``, judged at global route. Three things
changed since the first: the tile's own views replace the provisional ones,
the top RTL has its biases and thresholds in banks of their own
(``adt_bias_bank``, ``adt_threshold_bank``; its bench passed 13 of 13 runs
on the same files), and each pocket's modules are fenced. The picture shows
the fences as frames, cells in grey, stage B in red, the SRAMs in orange and
the tiles' L in blue. Clock tree, detailed routing and IR drop were not run.

Tile views and floorplan
------------------------

The top reads the tile's LEF and its SS Liberty as the tile's flow wrote them
from the placed tile (``build/tile/views``, copied to the top's build folder
at 18:50 so that every step of the run reads one version). The LEF describes
the L with OVERLAP shapes, so ``top_overlap.tcl`` adds nothing.

The tile's size and notch are no longer typed in the configuration.
``top_geometry.tcl`` reads them from the ``adt_tile`` master, and a
``PRE_FLOORPLAN_TCL`` hook sets the die from them::

    [INFO FLW-0958] top die: tile 129.870 x 69.120 um with a 56.106 x 40.000 um notch, die 537.840 x 150.390 um

Each pocket is 56.106 x 89.99 um. The register port pins moved from below P1
to below P2, beside the TAP pins, because both front ends now sit at the
south end of P2 with the register file.

Why global route overflowed
---------------------------

The router's capacity per gcell and layer was read from the database
(``dbGCellGrid``) on the first round's placement. Over every tile, M7 showed
no free track, while in the pockets it was a third used. The global router
blocks a macro's obstructions on the layer above them as well when that layer
is the top routing layer, so with M7 on top the tiles' M6 obstruction closed
M7 over them. Every north-south net over a tile (south pins to the pockets,
pocket to spine) then went onto M3 and M5, where the tile obstructs, and most
of round 1's overflow sat over the tiles at zero capacity (24,614 of the
26,510 that its congestion report lists).

``top_grt_layers.tcl``, the flow's ``PRE_GLOBAL_ROUTE_TCL``, therefore names
M8 as the top signal layer with an adjustment of 1.0, so that no signal can
use it. The first round's placement routed again that way had twice the M7
resources (1,073,642 against 558,622), and its overflow on M3 and M5 fell
from 11,470 to 443, without any of the router's extra iterations.

The horizontal overflow that was left is the east-west traffic between
pockets, which has only the spine. Round 1 spread the register file and the
result collection over P0 to P2. The fences below hold each module in its
pocket.

Fences
------

``top_fences.tcl`` fences each pocket's modules, found by their RTL module
name, as the ``TOP_FENCES`` table in ``config.mk`` lists them. A module that
matches nothing stops the flow (FLW-0962). Stage B and the column registers,
placed under the tile pins beforehand, stay outside every fence.

=========  ======================================================  ==========
fence      modules                                                 cells
=========  ======================================================  ==========
P0         ``adt_event_input``                                     1,790
P1         ``adt_sram_weight``, ``adt_sequencer``,                 5,296
           ``adt_bias_bank``
P2_south   ``adt_reg_port``, ``adt_tap`` (lowest 5.4 um of P2)     621
P2         ``adt_sram_centroid``, ``adt_regfile``, ``adt_bist``,   1,287
           the rest of ``adt_control``
P3         ``adt_sram_spy``, ``adt_collect``,                      10,010
           ``adt_threshold_bank``, ``adt_release_queue``,
           ``adt_batch_table``
=========  ======================================================  ==========

Cells are counted after placement, repair buffers inside a module included.

The first global placement with fences diverged at once (GPL-0304): the
placer counted the hard blockages over the tiles' L, 53,877 um2, as fixed
area inside every fence. The blockages are gone, since the fences now hold
everything that the notches take, and the tiles are still set aside for
global placement. The placer then converged in every fence::

    [INFO GPL-1001] Global placement finished at iteration 2228
    [INFO GPL-1005] Routability final weighted congestion: 1.2261

The fences hold through global placement and repair. With them, the
legalizer could not place 86 cells in P3 (DPL-0036), although P3's cells take
31% of its rows. ``top_detail_place.tcl`` therefore drops the groups and
keeps the regions in the database, and the legalizer moves each cell to the
nearest free site (average 0.7 um, at most 69.4 um).

Results
-------

===============================  ======================  ======================
figure                           top_place_01            top_place_02
===============================  ======================  ======================
tile view                        provisional,            own (placed tile),
                                 120.096 x 64.26 um      129.87 x 69.12 um
die                              498.744 x 140.67 um     537.84 x 150.39 um
top's own cells, synthesis       32,413 (6,112 flops)    23,192 (6,115 flops)
top's own cells, placed          not counted             23,272 (3,280 um2)
whole design                     250,280                 223,491
global placement overflow        0.194 (reverted)        0.0996
global route overflow            65,360                  39,058
overflow on M3 and M5            11,470                  315
cut P0 / P1 / P2 / P3            298 / 526 / 455 / 424   109 / 459 / 394 / 389
cut budget                       466                     466
setup slack at SS                +48.6 ps                +50.7 ps
hold slack at SS                 +38.3 ps                +37.3 ps
L overlap check                  pass                    pass
floorplan check                  pass                    fail (5 faults)
===============================  ======================  ======================

The whole design counts the top's placed cells, eight tiles of 25,027 placed
cells each (taps and endcaps left out) and the three SRAMs. Round 1's cut
counts include ``clk``, which round 2 leaves out.

Global route, with five extra iterations and the clock left out (it has no
tree yet, and its 6,000 pins routed as one signal say nothing of the
spine)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              719576        161970           22.51%             5 /  0 / 10756
    M3              828801        135731           16.38%             1 /  4 / 30
    M4              690238        142749           20.68%             3 /  1 / 6521
    M5              637229         75854           11.90%             1 /  6 / 285
    M6              510994        112816           22.08%             6 /  1 / 21358
    M7              883596         16894            1.91%             2 /  2 / 108
    M8                   0             0            0.00%             0 /  0 /  0
    Total          4270434        646014           15.13%            18 / 14 / 39058

Spine cuts, the nets whose guides cross each pocket's east edge inside the
spine on M2, M4 and M6, against the spine's tracks less the router's 25%
adjustment::

    cut    x_um           M2     M4     M6    total   budget
    P0     57.186         61     47      1      109      466
    P1     192.456       192    162    105      459      466
    P2     327.726       160    137     97      394      466
    P3     462.996       144    148     97      389      466

Every cut is within its budget, but the cut at P1 is at 459 of 466, and the
overflow shows that more traffic wants to cross there. Of the horizontal
overflow, 11,325 sits over the two tiles of column 1, between P1 and P2, at
zero capacity, and 1,209 over column 2. The nets there are mostly
``weight_rd_data`` (BIST in P2 compares the weight SRAM's 128-bit read
data), ``centroid_rd_data`` (the centroid stage A is in the sequencer, in
P1), the bias bank's register access and the batch table's. The spine under
column 1 has another 779 of overflow. Moving BIST beside the weight SRAM
takes 128 nets off the P1 cut and adds the spy buffer's 32, and a centroid
stage A beside the centroid SRAM would take another 64.

Timing at SS on the legalized top, with placement parasitics, ideal clocks,
the flow SDC and the tile's SS Liberty::

    max_delay/setup group clk
    ev_ready (output)                     488.00  437.27   50.73 (MET)
    u_control/u_regfile/core_rdata[8]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)  904.40  802.70  101.70 (MET)
    min_delay/hold group clk
    u_event_input/g_beat[5].row[32]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)   16.67   53.96   37.30 (MET)

``reg_clk`` and ``tck`` have over 3.6 ns of setup slack and at least 40.7 ps
of hold slack.

Checks
------

``check_l_overlap.py`` passes: 28,550 instances, 17,177 of them inside a
tile's bounding box, none touching an L. On the copy with one flop moved into
``u_tile_0``'s L it failed, as it must::

    check_l_overlap: g_column\[0\].u_column/bc_centroid\[0\]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) at 110.950 139.310 overlaps the L of u_tile_0
    check_l_overlap: FAIL

``check_top_floorplan.py`` now also holds each fenced module's cells to their
pocket, and fails on that alone (5 faults)::

    check_top_floorplan: FAIL fence P0: 1780 cells inside, 10 outside
    check_top_floorplan: FAIL fence P1: 5119 cells inside, 177 outside
    check_top_floorplan: FAIL fence P3: 9107 cells inside, 903 outside
    check_top_floorplan: FAIL fence P2_south: 614 cells inside, 7 outside
    check_top_floorplan: FAIL fence P2: 1242 cells inside, 45 outside

These are the cells that the legalizer moved out of their pocket once the
fences were dropped. In P3, 875 stand more than 1 um outside, 2.1 um at the
median and up to 351 um. Every other item passes: orientations, channels of
5.4 um, a spine of 9.99 um, pockets of 56.106 x 89.99 um, SRAMs MY inside
their pockets, every port on its edge, rows and cells in every pocket, and
the 1,072 tile inputs that a register drives each have it in the spine within
10 um of the pin. ``check_placement`` reports only the 8 tiles' padding
failures.

Not done
--------

- Two runs with BIST fenced in P1 diverged in global placement at the same
  point: once P2's fence had settled, near iteration 3,300, the top-level
  overflow stayed at 0.53 and the wirelength grew from 2.6e5 to 1.5e6 um.
  Both were stopped, neither was judged, and the flow keeps BIST in P2.
- Overflow of 39,058 is left, so the top is not routable as placed. The
  next run should take the P1 cut's traffic down (BIST and the centroid
  stage A beside their SRAMs) before any layer setting.
- The fences do not survive legalization, and 1,142 cells of fenced modules
  stand outside their pocket. Why the legalizer fails in P3 with them was not
  found.
- Timing was read at SS only, with placement parasitics and ideal clocks.
  FF, the modes' SDCs, clock tree, scan stitching, detailed routing and IR
  drop were not run.
- The tile's views are from the placed tile. The run must be repeated on
  the routed tile's views.
