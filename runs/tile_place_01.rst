Tile placement 01
=================

This run took ``adt_tile`` from RTL through synthesis, the floorplan with the
scan swap, global placement with chain stitching, repair, detailed placement
and the flow's setup repair after placement (``make -f flow/tile/tile.mk
tile-place``, 4 threads). Timing is at SS (0.63 V, 100 C) with ideal clocks,
placement parasitics, 5% derates and 28 ps of setup uncertainty. The RTL had
141 clock gates and 3,988 flops.

.. image:: img/tile_place_01.png

Synthesis settings
------------------

The hierarchy was kept first (``SYNTH_HIERARCHICAL=1``,
``SYNTH_MINIMUM_KEEP_SIZE=0``). To choose, one copy of the RTL was placed with
each setting on the same floorplan. Flat synthesis was better on every count,
so the flow now synthesizes flat. ``-noabc`` placed within 0.1 ps of the stock
mapping, so it was not taken.

==========================  =========  ========  =======  ======  ========
synthesis                   cells      area um2  SLVT     WNS ps  TNS ps
==========================  =========  ========  =======  ======  ========
hierarchical, keep size 0   27,001     3,574     32.5%    +25.7   0
flat                        25,297     3,359     19.4%    +58.1   0
flat, ``-noabc``            24,877     3,326     17.9%    +58.1   0
==========================  =========  ========  =======  ======  ========

Cells, area and SLVT share are the synthesized netlist's (``tile_cells.py``),
and WNS is after the flow's repair on the placed tile. An earlier trial of
``-noabc`` with hierarchical synthesis, on RTL from before the clock gates,
placed 1.2 ps worse and gave 36% SLVT, which is over the limit of 35%.

Floorplan
---------

The scan swap turned 3,988 ``DFFHQN`` flops into ``SDFHx1`` and added
290.7 um2. The L was sized from that area at the flat settings: a bounding
box of 129.87 by 69.12 um with a notch of 56.106 by 40 um, a quarter of the
box. The core keeps a margin of 1.08 um from every edge, the notch's too.
149 rows were cut back to start east of the notch, and a hard placement
blockage and obstructions on M1 to M6 cover it. The 328 signal pins sit on the
south edge east of the notch, alternating M3 and M5, with ``clk`` 0.21 um from
the notch corner.

::

    [INFO FLW-0902] scan swap: 3988 flops to SDFHx1, 0 left out, cell area +290.7 um2
    [INFO FLW-0921] tile notch: 56.106 x 40.000 um, 149 rows cut back to x = 57.186 um
    [INFO FLW-0914] tile pins: 328 pins on the south edge, 36 free slots between groups

Placement and timing
--------------------

The chains were stitched after global placement, in eight vertical stripes
of equal count. Global placement took out 1,306 synthesis buffers and
buffered the 310 signal ports, and the repair added 402 buffers on 56 nets
for slew and capacitance. The setup repair after placement found no
violation and added three hold buffers.

::

    [INFO FLW-0945] scan stitch: 3988 flops in 8 chains of 498 or 499
    [INFO RSZ-0098] No setup violations found
    Startpoint: u_requant.scale[1]$_DFF_P_
    Endpoint: u_requant.product[26]$_DFF_P_
                                     66.79   slack (MET)

==========================  ========  ========  ==============
step                        WNS ps    TNS ps    cell area um2
==========================  ========  ========  ==============
floorplan, before the swap  +94.5     0         3,360
global placement            +69.1     0
detailed placement          +70.3     0
repair after placement      +66.8     0         3,668
==========================  ========  ========  ==============

The worst path runs from the requantization scale register through the
product of the rectified sum and the 8-bit scale. No path needs a pipeline
change at this stage. The placed tile has 25,050 cells, 15.3% of them SLVT. A separate
timing session on the placed database with each mode's SDC gave the same
+66.8 ps in ``func`` and ``capture`` at SS. At FF the worst hold slack is
-5.2 ps with ideal clocks, which is left to the hold repair after the clock
tree.

Checks
------

``scripts/check_floorplan.tcl`` passed on the placed tile:

::

    ok   utilization: 58.0% (3650 um2 of cells on 6294 um2 of rows), target 58% +-2
    ok   notch: nothing in (0.000 0.000) to (56.106 40.000)
    ok   keep_outs: hard placement blockage and obstructions on M1 M2 M3 M4 M5 M6
    ok   pins: 330 ports on the south edge on M3 and M5
    ok   routing_layers: MAX_ROUTING_LAYER M6, supply wires up to M6
    ok   chains: 8 chains of 498 or 499, 3988 of 3988 scan flops
    FLOORPLAN PASS

On a copy of this database with one cell moved to (10, 10) um, it failed as
it should (``FLOORPLAN FAIL notch: 1 objects in the notch``, exit status 1).
It also reports an SLVT share of 15.3% of 25,050 placed cells.

Sign-off's early run on this database gave SIGNOFF PARTIAL, with lock,
placement (taps), sdc, constrained and exceptions passed in all three modes.

The early abstract (LEF with the L as OVERLAP shapes and obstructions only
over the L) and Liberty views at SS and FF were written from this database,
with the chain file, under ``build/tile/views``. The Liberty views rest on
ideal clocks and placement parasitics, so their figures are estimates.

Not done
--------

- No clock tree, routing or parasitic extraction. Hold was repaired only at
  SS with ideal clocks (three buffers).
- In ``shift`` the project's own timing session left 4,986 endpoints unconstrained, the
  registers behind clock gates, because OpenSTA passes no edge through an ICG
  whose SE is held at 1. Sign-off times them by its own means, and the flow
  SDC leaves ``scan_en`` free so that the flow times them too.
- The power grid (M1 and M2 rails, M5 and M6 straps at 5.4 um) has not been
  through an IR analysis yet.
- The scan shift through the chains was not simulated.
