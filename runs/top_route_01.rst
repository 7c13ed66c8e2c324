Top route 01
============

.. image:: img/top_route_01.png
   :width: 600

The third round of ``adt_top``, the first to go past global placement. It
starts from the RTL of commit 5d98df5, in which no SRAM's read data leaves
its pocket: the weight and spy wrappers compare their own read data for BIST
and return one mismatch bit, and the centroid stage A is a module of its own
(``adt_centroid_stage``) fenced in P2 beside its SRAM. The bench passed 10 of
10 runs on that RTL, coverage stayed at 100% of lines and branches, and the
mutants gave 29 of 30 and 20 of 20 with the same survivor as before. The top
reads the routed tile's views (``build/tile/views``, written one corner a
session). The figures below come from the layout of commit 845e5ad and the
configuration changes named with them.

Global placement
----------------

The top's flops are now swapped to scan flops after floorplan, as in the
tile. Three global placements diverged before one converged::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

The first cause was our own swap script. It rebuilt each flop in the top
module, so the fences found only 7,802 cells in P3 where there are 10,473,
and the 6,041 scan flops were left to the spine and channels, whose free
area could not hold them. ``scan_swap.tcl`` now rebuilds each flop in its
own module (``dbInst_create`` with the module), and the fences hold them
again. With the flops fenced, the timing-driven reweighting still inflated
the cells by 5% near an overflow of 0.45 and the spine region diverged ten
iterations later (HPWL +34% in one step), so ``GPL_TIMING_DRIVEN`` is 0 and
timing is repaired after legalization and after the clock tree. The top
then converged in 186 s, and in 390 s once the tiles moved onto the track
grid (below).

Scan stitching and legalization
-------------------------------

``top_scan_stitch.tcl`` runs between global placement and legalization::

    [INFO FLW-1109] top scan stitch: 6041 scan flops by clock: clk 5958 reg_clk 83
    [INFO FLW-1115] top scan stitch: 32 chains of 1185 to 1187 flops (mean 1185.8, spread 2, 0.10% from the mean at most), 67 lockup latches

The legalizer now keeps the fences. It never puts a cell of no group on a
site of a region, and it looks only 27 um away, so port buffers and repair
buffers that belong to no group failed (DPL-0036). Each such cell joins the
fence of its module, or the pocket it stands in, or, for the port buffers of
the south pins that the placer left over a lower tile, the pocket above it::

    [INFO FLW-0998] top detail place: 333 cells join the fence of their module, 729 the pocket they stand in, 44 the pocket above or below them
    [INFO FLW-0995] top detail place: check_placement has 8 padding failures on tiles and 0 others

``check_top_floorplan.py`` passes (0 faults, every fenced cell in its
pocket) and ``check_l_overlap.py`` passes. Stage B's search for a free spot
is clamped to the row ends, since the wider scan flop of ``bc_weight[127]``
no longer fitted at the die's east end (FLW-0972 before).

Clock tree
----------

The stock tree builder, tried on an earlier placement, spread the top's
flops over 219 ps and put clock gates on the early macro tree. The tree is
therefore built as the specification's clocking section describes: our own
trunk and taps, the builder below the pocket and strip roots, and delay
trims to the tiles' insertion delay. The builder keeps its buffers out of
every block's bounding box, and a tile's box covers the pocket in its notch,
so it moved the pockets' leaf buffers to the channels and to the core's
north edge, where the flow's legalizer failed (DPL-0036 on
``clkbuf_leaf_17_clk_pocket_1_regs`` at y = 149.31 um). The step is now
ours (``top_cts.tcl``), and it moves each of the builder's buffers to the
centre of its loads before legalization::

    [INFO FLW-1130] top clock: 724 moves of the tree builder's buffers to their loads
    [INFO FLW-0991] top clock: 596 clk_trim buffers in 166 groups
    [INFO RSZ-0032] Inserted 3476 hold buffers.
    worst slack max -29.29
    worst slack min 7.34

The insertion delay at the top's flops is about 700 ps at SS, about three
quarters of the period, made of the tile's 246 ps, the builder's balancing of
gated branches and the trims. Most of the 3,476 hold buffers sit on scan
paths (flop QN to SI).

Tile pins off the track grid
----------------------------

The first global route stopped at pin access::

    [ERROR DRT-0073] No access point for u_tile_1/bc_centroid[0] (adt_tile).
    [ERROR DRT-0073] No access point for u_tile_0/bc_centroid[11] (adt_tile).

Tiles stood at x = 1.08 + 135.27 c um, which is a multiple of neither the
M3 pitch (0.036 um) nor the M5 pitch (0.048 um), so every tile pin lay off
the top's tracks and eight of them had no access point. Taking the supply
vias out beside the pins (264 of them, a trial on the failed database)
changed nothing, and that trial is not kept. The tiles now stand on
multiples of 0.432 um, the west margin is 1.296 um and the channels are
5.346 um (``top_geometry.tcl``), and the next global route found an access
point for every pin.

Global route, round 3
---------------------

Round 3's global route ran five iterations of overflow repair in about 20
minutes, and its congestion report after them counted about 54,000 of
overflow (our own sum over the report's entries). The nets named in it say
where::

    vertical, nets of u_bias_bank        40,687 of the report's entries
    horizontal, nets of u_bias_bank      16,097
    vertical overflow by place           x 140 to 200 um, y 20 to 60 um: 26,000 of 26,400

The bias bank's 1,536 flops and its 48-entry read multiplexers stood in
P1's south half beside the weight SRAM, about 2,900 cells in 30 x 30 um.
The rest of the horizontal overflow lies over the tiles, where no
horizontal track is free, on nets between pockets (``spy_window_rdata``,
``table_stamp``, ``window_wdata``, ``threshold_wdata``). The run was
stopped, and the bias bank is now fenced in P0, which held only the event
input (design review S6).

With the bias bank gone, P1 holds 240 um2 of cells, and global placement
did not converge there: P1's overflow stayed at 0.12 for 6,000 iterations
while the density penalty grew to 1e32 and the step became NaN::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The placer now stops at an overflow of 0.15 (``GLOBAL_PLACEMENT_ARGS``),
and converged in 387 s.

Global route, round 4
---------------------

With the bias bank in P0 the overflow after five iterations fell from about
54,000 to 13,913, and vertical overflow all but vanished (77). What is left
is horizontal, on the east-west nets along the spine, and most of it in
gcells at the spine's edge that the tiles block completely::

    overflow total 13913
      H no capacity    11070
      H with capacity  2766
    H nets: (repair and hold buffer nets) 12977, g_column[].u_column/* 10736,
            u_control/spy_window_rdata[] 1717, u_control/window_wdata[] 1314,
            bias_header[] 1085, centroid_a[] 921, weight_a[] 833

(``scripts/congestion_summary.py`` on the router's report, counting a net
once for each overflowing gcell it crosses.) The broadcast to stage B, the
event bus, the register-window traffic and the bias header all run along
the spine, and their sum is more than the spine's tracks. The overflow
settled near 11,500 after ten iterations (11,524 at ten, 11,829 at
fifteen), so the remaining iterations would not have cleared it. The same
database routed with 15% of the tracks held back in place of 25% gave
10,674 after five iterations, and the flow now holds back 15%.

For the first full pass the router stops after ten iterations and keeps its
overflow (``-allow_congestion``), and the detailed router runs three
iterations. The first such run did not end: after each ten iterations the
router took the non-default rule off one clock net and began ten more::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_pocket_1
    [INFO GRT-0102] Start extra iteration 1/10

It was stopped after four such rounds (40 minutes). The clock nets' rules
are now taken off before global routing::

    [INFO FLW-1141] top global route: non-default rules taken off 345 nets

and the same database then routed with far less overflow after ten
iterations, 776 in place of about 11,500::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              802141        199051           24.81%             3 /  0 / 219
    M3              902944        219764           24.34%             1 /  0 /  1
    M4              769795        195973           25.46%             2 /  0 / 226
    M5              711404        113810           16.00%             1 /  2 /  7
    M6              578815        123747           21.38%             3 /  0 / 320
    M7              947430         32098            3.39%             1 /  1 /  3
    Total          4712529        884443           18.77%            11 /  3 / 776

The tree's 345 nets, about 1,300 buffers' worth, had each held two tracks
of the spine at double spacing, and the tree runs along the spine. That run
then stopped in the flow's power recovery, whose incremental route does not
accept congestion::

    [ERROR GRT-0116] Global routing finished with congestion.

With thirty iterations the overflow was 251 at the fifteenth and 515 at
the thirtieth::

    Total          4712529        957829           20.33%             8 /  4 / 515

and the flow's power recovery stopped the step again with GRT-0116, since
its incremental route refuses overflow even when the repairs before it are
skipped. The top's global route is therefore a step of its own
(``top_grt.tcl``): the flow's environment and hooks, pin access, fifteen
iterations that keep what overflow is left, parasitics and guides, and no
repair or power recovery. The detailed router stops after eight iterations.
That step left 304 of overflow after fifteen iterations::

    M2              802141        214252           26.71%             2 /  0 / 57
    M4              769795        202256           26.27%             2 /  0 / 103
    M6              578815        118954           20.55%             2 /  0 / 139
    Total          4712529        937027           19.88%             8 /  1 / 304

With global-route parasitics it reported a worst setup slack of -1001.3 ps
and a worst hold slack of -205.4 ps, against -48.5 ps and -45.5 ps on the
same database with placement parasitics. The paths behind the global-route
figures were not read; the clock nets, which now route without their
non-default rules along a spine that is nearly full, are the first
suspect. The detailed route had not finished when this record was written. The spine's demand must come down before the top can route
clean: the register-window and bias traffic can be narrowed or sent over
the broadcast, and the broadcast's stage B could move into the pockets.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` ran on round 3's netlist after the clock tree
(written from ``4_cts.odb``, with the routed tile's netlist and the SRAM
models, zero delay), with the chain file traced from the same database::

    32 of 32 chains shift, mean length 1185.8
    FIGURE scan_length_min 1185
    FIGURE scan_length_max 1187
    FIGURE scan_spread_pct 0.17

Verilator refused the netlist at first, because the clock tree names a
buffer and its net alike; the simulations now read copies with such
instances renamed. This is not the final netlist, so ``top_scan_shift``
stays open until the routed top is simulated.

Four-state simulation
---------------------

``scripts/four_state.py`` ran on round 4's netlist after the clock tree,
with the routed tile's netlist and the SRAM models, in Icarus from an
all-unknown start::

    res_valid  control           684 cycles checked, known
    reg_ack    control           666 cycles checked, known
    tdo        control           615 cycles checked, known
    four_state: PASS: every judged output of adt_top is known after reset

Clock of the centroid SRAM
--------------------------

On round 4's database after global routing, the worst hold path at FF ends
at the centroid SRAM's ``we_in`` (-45.5 ps with placement parasitics and the
platform's clock wire resistance). The SRAM's clock came from P1's tree::

    21.5  369.1 ^ clkbuf_0_clk_pocket_1/Y (BUFx12_ASAP7_75t_L)
   124.8  493.9 ^ clk_sram_u_control_u_centroid_u_sram/Y (BUFx12_ASAP7_75t_L)

The post-tree hook looked for the nearest buffer named ``clkbuf_leaf_*`` of
a pocket tree, and P2's small tree has none, so it took one of P1's. The
hook now takes any level of the pocket trees. Round 4 was routed with the
old hook.

Detailed route
--------------

The detailed router stopped in its first iteration, after 8 minutes::

    [WARNING DRT-0418] Term u_control/u_spy/u_sram/rd_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net u_control/spy_window_rdata\[7\] in worker of routeBox ( 414960 31920 ) ( 418950 35910 ).
    Error: detail_route.tcl, 54 DRT-0255

All 75 pins of the spy buffer SRAM lay off the M4 track grid: the SRAM
stood at y = 31.28 um, and its pins' centres, 0.012 um from a multiple of
0.048 um in the macro, then fell between tracks. ``top_macros.tcl`` now
moves each SRAM down onto the M4 grid, read from the database's tracks
(the spy buffer to y = 31.248 um); on the floorplan of this round every
SRAM's pins then sit on tracks. The top has to be run again from its
floorplan, and that run had not finished when this record was written.

Round 5
-------

Round 5 starts again from the floorplan with every SRAM on the M4 tracks
and the fixed SRAM clock hook-up (commit b092f1d)::

    [INFO FLW-0934] top macros: u_control/u_spy/u_sram (fakeram7_256x32) in P3 at 408.024 31.248 MY
    [INFO FLW-1115] top scan stitch: 32 chains of 1185 to 1187 flops (mean 1185.8, spread 2, 0.10% from the mean at most), 67 lockup latches
    [INFO FLW-0986] top clock: u_control/u_centroid/u_sram clocked beside clkbuf_4_15__f_clk_pocket_2_regs
    [INFO RSZ-0032] Inserted 3913 hold buffers.
    worst slack max -52.46
    worst slack min 9.20

Global placement converged in 416 s, and legalization kept every fence.
Global route left 312 of overflow after fifteen iterations, and the router
no longer reported any pin off the routing grid (no DRT-0418)::

    Total          4712378        928606           19.71%             7 /  0 / 312
    worst slack max -991.57
    worst slack min -250.38

The slacks are with global-route parasitics, as in round 4, and their paths
were not read. The detailed route got past the spy SRAM this time; its
first iteration ended after about 20 minutes with 21,748 violations::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 17081 violations.
    [INFO DRT-0199]   Number of violations = 21748.

The router was in its second iteration when this record was written, so
the top has no routed database, GDS or sign-off run yet. The count is far
above what the remaining seven iterations usually clear, and it follows from
the overflow along the spine.

Not done
--------

- Detailed routing, fill, GDS, IR drop, the top's views and ``signoff run``
  at the top.
- Skew at the top's flops was 52 ps at SS on the trial placement (target
  about 30 ps). It was not measured on this round.
