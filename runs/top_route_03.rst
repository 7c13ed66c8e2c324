Top route 03: the bumps as IR sources, round 7's global route again, round 8's grid
===================================================================================

Round 7 (``build/top7``) continues from its clock tree, and round 8
(``build/top8``) starts from the same synthesis with a new power grid. The
RTL is frozen at 5d98df5 and unchanged.

The bumps as sources of the IR analysis
---------------------------------------

Up to now ``signoff`` fed the top's supplies over its 21 M9 pin shapes, its
default. The specification feeds each rail at points on the M9 straps under
its bumps, a 50 um array with VDD and VSS alternating. The feed points are
written by ``scripts/bump_sources.py`` into ``signoff/adt_top_bumps.toml``,
which ``signoff/adt_top.toml`` includes; CI runs the generator with
``--check`` against the committed file, and that check was seen to fail on a
copy with one coordinate changed and on a missing file. The array stands on
the centre of the M9 strap pairs and of the M8 pairs, 17 VDD and 16 VSS
bumps over the 538 x 150 um die, and each bump feeds three points on each
strap of its rail under a 16 um pad (the pad size is the project's
assumption; the specification gives none).

``signoff run --only power,ir`` on round 5's final database (``-D
top_work=build/top5r``, configuration of commit 4be95dc) with these sources::

    PASS  power        5 of 5 items passed, 271 s
    fail drop/VDD: 9.3193 % (at most 2), 65.2 mV at u_control/u_centroid/u_sram (281.168, 92.064)
    fail drop/VSS: 6.6134 % (at most 2), 46.3 mV at u_control/u_spy/u_sram (412.204, 52.032)

against 7.85% and 4.79% with the M9 pin shapes. ``signoff`` notes that the
SRAMs' power is only what Liberty and ``power.macro_mw`` state, so these
figures are estimates.

Reading ``ir/VDD.current.csv``: each SRAM's current enters the grid at one
node, runs along its 0.12 um M5 straps to the single M6 pair that the SRAM
grid gave it, and leaves through one M7 strap: 7.13 mA through one M6 to M7
via and the 6.25 um of M7 above it at the centroid SRAM. Away from the
SRAMs the standard cells read up to 15.2 mV (VDD) and 20.3 mV (VSS), that
is 2.2% and 2.9%, carried on 1.6 um M8 and M9 straps 25 um apart.

Trials on copies of round 5's final database, each with straps added by
``pdngen`` (signal wires left as they were, so these databases serve the IR
analysis only), each judged by the same ``signoff run --only power,ir``
(``build/ir_exp*``, scripts beside each):

=================================================  =========  =========
straps added                                       VDD        VSS
=================================================  =========  =========
none (round 5 as built)                            9.32%      6.61%
M7 every 2.7 um over the SRAMs                     4.09%      4.69%
and M8, M9 pairs meant every 6.25 um (see below)   2.97%      4.69%
and M6 pairs every 10 um over the SRAMs            1.82%      3.17%
=================================================  =========  =========

Reading back the third trial's database, ``pdngen`` had laid only part of
the denser M8 and M9 straps among the routed wires: 41 more M9 straps of
VDD but 2 of VSS, and M8 alike. The VSS figures of the last two rows
therefore hold the old 25 um mesh, and the VSS drop of the standard cells
stayed at 20.3 mV near the weight SRAM in every trial, where the region's
current crowds into the one VSS strap that carries the feed points. Round
8's floorplan builds the whole grid before any signal wire; its drop is
not measured yet.

A fourth trial fed every strap of each rail under the pad (the generator's
form for round 8's grid) and stopped, correctly, on the straps that the
third trial had not laid::

    error drop/VDD: power.sources: ['M9', 120.046, 17.28] lies on no wire of VDD
