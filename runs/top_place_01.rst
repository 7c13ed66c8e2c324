Top placement 01
================

.. image:: img/top_place_01.png
   :width: 600

The first placement of ``adt_top``: eight tiles, three SRAMs, pins and grid
from the project's own floorplan scripts, global placement at SS, legalization
and a global route with the track count at each spine cut. The tiles are a
provisional abstract (``flow/scripts/top_tile_views.py``: 120.096 x 64.26 um,
48.168 x 40 um notch, pins on the spine edge, M6 straps, fixed port timing
from the 470 ps budgets), since the tile's own views did not exist yet. The
top RTL is the version of the same day. Nothing here is timing-closed, and
clock tree, routing and IR drop were not run.

How the tools treat the L
-------------------------

The plan asks what each tool does with the tile's L (R14). What was found:

=====================  ==============================================  ===========================================
tool                   what it does with the L                         what the flow does
=====================  ==============================================  ===========================================
LEF reader             the kit's technology LEF has OVERLAP only as a  the flow reads a copy of the technology LEF
                       comment; a macro that names it loses *all* its  with the layer in (``top.mk``), and
                       obstructions (ODB-0176), pins are kept          ``top_overlap.tcl`` adds OVERLAP boxes to a
                                                                       tile LEF that has none
``place_macro``        compares bounding boxes; an SRAM in a pocket    ``-allow_overlap`` for the SRAMs
                       stops with MPL-0041
stock tapcell          cuts rows by bounding box: 0 row segments       ``top_rows.tcl`` rebuilds the rows from the
                       left in the eight notches                       L: 2,336 segments, 1,176 in the notches,
                                                                       3,856 endcaps and 360 taps
``pdngen``             obstructs a macro's whole bounding box on       core and SRAM grids built with the tiles
                       every layer it uses, so the notch rails lose    moved outside the die, then the tiles' grid;
                       their vias and are trimmed (P0: 0 of 147 rails  every notch then has its 147 rails
                       per notch kept)
global placement       fills a fixed macro's bounding box and ignores  the tiles join a group for this step, with
                       OVERLAP; overflow stuck at 0.55, then GPL-0305  hard blockages over the L only
``improve_placement``  builds segments from bounding boxes, reports    not run; the project's own legalization step
                       every notch cell, stops (bad optional access)   (``top_detail_place.tcl``)
legalizer              follows OVERLAP: 0 failures, max displacement   used as is
                       64.3 um, average 0.3 um
``check_placement``    clean except the padding check, which scans a   the 8 tile padding failures are allowed;
                       block's bounding box: 8 failures, the tiles     ``check_l_overlap.py`` stands in
=====================  ==============================================  ===========================================

Sign-off's placement check runs ``check_placement`` and will report the same
8 padding failures, and its macro check compares bounding boxes. Both need a
``tool:`` row, with ``check_l_overlap.py`` as the stand-in.

The own check passes on the placed top (37,630 instances, 22,035 of them
inside a tile's bounding box, 0 touching an L). It was seen to fail on a copy
with one flop moved into the upper rectangle of ``u_tile_0``::

    check_l_overlap: g_column\[0\].u_column/bc_centroid\[0\]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
      at 101.176 129.590 overlaps the L of u_tile_0
    check_l_overlap: ... 1 faults
    check_l_overlap: FAIL

Floorplan
---------

``check_top_floorplan.py`` passes: upper row R0 and lower row MX, column
channels 5.4 um, spine 9.99 um, each pocket 48.168 x 89.99 um, SRAMs MY inside
P1, P2 and P3, every port on its edge, rows and cells in every pocket, and
each of the 1,128 tile inputs that a register drives has that register in the
spine within 10 um of the pin. The stage B and event bus registers (2,264
cells with their output inverters) stand 0.01 um from their pins on average
and 0.03 um at most.

The grid gave 15 PDN-0110 warnings, each a place in the upper tiles at
y = 96.684 um where an M7 strap meets a 2 nm sliver of M6 and no via fits.
They are to be looked at again with the tile's own LEF.

Placement
---------

===========================  ==============  ==========================
figure                       plan            measured
===========================  ==============  ==========================
top's own cells (synthesis)  13,000          32,413 (6,112 flops)
limit                        26,000          over by 6,413
whole design                 205,000         250,280 (tile at 27,233)
global placement overflow    0.10            0.194 (reverted, GPL-0999)
cells per pocket             P0 to P3        5,051 / 9,222 / 6,409 / 3,896
===========================  ==============  ==========================

The cell count includes 2,706 buffers from ABC, which the flow removes at
placement. The register file alone is 12,581 cells, and the top is over its
limit before any repair buffer. This is for the RTL to answer.

The first global placement diverged (GPL-0305) with the stock step
coefficients. With 0.95 to 1.03 it converged in a trial without timing, and
in the flow it detected divergence late and fell back to the snapshot at
iteration 2,725 (overflow 0.194). The legalizer absorbed that (0 failures).

The whole flow above, from a clean build folder, is ``make -f flow/top/top.mk
top-place top-check top-overlap-fault top-cuts top-picture`` (about 16
minutes on 8 threads), and it reproduced every figure here.

Spine cuts
----------

``flow/scripts/top_spine_cuts.tcl`` routes the placed top globally and counts,
at the east edge of each pocket, the nets whose guides on M2, M4 or M6 run
through the spine. The budget is the spine's tracks on those layers (about
621 in 9.99 um) less the router's 25% adjustment, 466 tracks::

    cut    x_um           M2     M4     M6    total   budget
    P0     49.248        114    129     55      298      466
    P1     174.744       204    199    123      526      466
    P2     300.240       179    167    109      455      466
    P3     425.736       163    159    102      424      466

The router ran five extra iterations and stopped with overflow left, most of
it on M2 and M4 in the pockets::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        585449   216367     36.96%       6 /  1 / 28246
    M4        571444   162406     28.42%       5 /  1 / 20848
    M6        427334   112282     26.27%       4 /  1 / 4748
    M7        378600     8747      2.31%       0 /  1 / 48
    Total    3181746   762501     23.96%      18 / 13 / 65360

The cut at P1 is over its budget (526 nets against 466), and P2 is at it,
against the plan's 330. The count includes ``clk`` (no tree yet, routed as a
signal net of 5,973 pins) and the top's repair buffers. Where the modules
landed shows the cause:

=======================  ======  ====================================================
module                   cells   placed
=======================  ======  ====================================================
register file            12,521  P0 1,644, P1 6,354, P2 2,360, spine 1,152, other 1,011
release queue            3,642   P3 3,524
result collection        3,291   P0 663, P1 984, P2 870, P3 169, spine 425
event input              2,863   P0 2,604
sequencer                2,145   P1 1,141, P2 511, spine 226
batch table              1,470   P2 1,470
each column (stage B)    about   spine, 767 to 818 of each
                         800
=======================  ======  ====================================================

The plan puts the register file in P2 with its thresholds in P3, and the
result collection in P3. Spread over P0 to P2, their traffic crosses the cuts
at P1 and P2. Fencing these modules to their pockets is the next step, and
the cut count is the figure to judge it by.

Not done
--------

- The tile's own LEF and Liberty were not used; the run must be repeated with
  them (``TOP_TILE_VIEWS=build/tile/views``).
- Timing was read once, on the legalized top at SS with ideal clocks,
  placement parasitics, the flow SDC and the provisional tile Liberty: worst
  setup slack +48.6 ps (``u_regfile`` read data), worst hold slack +38.3 ps.
  The modes' SDCs were read on the synthesized netlist only (``check_setup``
  clean in func, shift, capture and bist).
- Scan swap and stitching, clock tree, routing and IR drop were not run.
- No module is fenced to its pocket yet, and the P1 cut is over its budget.
- The global route stopped after five extra iterations with an overflow of
  65,360; a full run was not made.
