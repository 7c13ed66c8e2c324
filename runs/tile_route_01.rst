Tile route 01
=============

This run took ``adt_tile`` from floorplan to GDS with 8 threads
(``make -f flow/tile/tile.mk tile-final``, then ``tile-view-files`` and
``tile-route-image``). The floorplan and placement were run again first,
because the flow now repairs at SS and FF together from the floorplan on
(``CORNERS = slow fast``). The placement came out at +68.1 ps after detailed
placement and +66.3 ps after the repair step, against +70.3 and +66.8 ps in
the earlier run. Sign-off then ran in full on the routed tile
(``signoff run signoff/adt_tile.toml -j 6``).

.. image:: img/tile_route_01.png

Clock tree
----------

The tree is built from ``BUFx12_ASAP7_75t_L`` with clock wires estimated on
M5. The builder put the 141 clock gates on a tree of their own, built a tree
below each of the 141 gated nets and balanced the 323 free registers against
them with 23 delay buffers.

::

    [INFO CTS-0008] TritonCTS found 143 clock nets.
    [INFO CTS-0011]  Clock net "clk" for macros has 141 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 323 sinks.
    [INFO CTS-0037] Total number of delay buffers: 23

The balance is coarse. At the slow corner, with placement parasitics, the
free registers (mostly port registers) were clocked at 273 to 280 ps and the
gated ones at 214 to 277 ps. The constraints were read again after the tree,
so the port budgets count from the mean arrival, and the repair that follows
found 57 setup and 1,770 hold endpoints. Those hold endpoints are the scan
shift paths and the port inputs (budget 0 ps at hold), met with the skew
above and a 10 ps margin, and they took 2,732 hold buffers. The tile ended
with 3,024 hold buffers, 10% of its cells and about 6% of its cell area.

Routing
-------

Global routing had no overflow on any layer (23.7% of M1 to M6). Its repair
left one endpoint at -7.0 ps: ``scan_en`` into the SE pin of a clock gate
whose clock comes early. That path exists only in the flow's constraints,
which leave ``scan_en`` free at the functional period. In every sign-off mode
``scan_en`` is constant or the period is 10 ns. The worst register path was
+0.03 ps, so detailed routing was started. It needed four iterations (8,907,
1,016, 627, 9, then 0 violations) and took 86 minutes on a shared machine.

::

    [INFO GRT-0096] Final congestion report:
    Total           848547        201198           23.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 158641 um
    [INFO DRT-0199]   Number of violations = 0.

======================  ========  ========  ===========  ========  =====  ==========
step                    WNS ps    TNS ps    hold         overflow  DRC    area um2
======================  ========  ========  ===========  ========  =====  ==========
placement, repaired     +66.3     0         4 endpoints                   3,667
tree and repair         +3.2      0         +9.9 ps                       4,080
global route, repaired  -7.0      -7.0      0 endpoints  0                4,084
routed (flow report)    +0.9      0         0 endpoints  0         0      4,084
sign-off                +0.9      0         +7.5 ps      0         0      4,058
======================  ========  ========  ===========  ========  =====  ==========

The flow's figures are at SS with the flow's constraints, and hold is at FF.
Sign-off's area is the cell area without fill, decap and taps.

Sign-off
--------

Every mode met setup and hold at every corner with extracted parasitics.

=========  ==========  ==========  ==========  ==========
mode       setup SS    setup FF    hold SS     hold FF
=========  ==========  ==========  ==========  ==========
func       +0.9 ps     +327.7 ps   +24.5 ps    +7.5 ps
capture    +0.9 ps     +327.7 ps   +24.5 ps    +7.5 ps
shift      +6.75 ns    +6.86 ns    +24.5 ps    +7.5 ps
=========  ==========  ==========  ==========  ==========

The worst setup path runs from a broadcast tag register to the selected
feature byte of lane 15. The clock tree reaches the registers at 237 ps on
average with 65 ps of skew, 25 ps of skew among the port registers and a
clock slew of 27 ps. Workload power is 3.64 mW (1.53 mW of it in the clock),
and the static drop is 0.24% on VDD and 0.27% on VSS, fed over the M6 straps.
DRC found nothing outside the 15 rules that stock blocks break (12,451
markers, on 36 of 91 windows), and LVS, routing, grid, placement, timing,
equivalence, gate-level simulation, coverage and mutants passed.

Two checks failed. ``structure`` reports ``test_mode`` as an unread input.
The tile has the port, but nothing in it reads the port, so the
configuration needs an allowance for it. ``record`` failed because
``runs/signoff.csv`` has no row for the tile yet. Both stand in
``signoff/pending``, so the verdict was SIGNOFF FAIL.

The views for the top (``adt_tile.lef`` with the L, ``adt_tile_ss.lib``,
``adt_tile_tt.lib``, ``adt_tile_ff.lib`` and ``adt_tile.chains``) were
written from ``6_final.odb`` and ``6_final.spef``, one corner to a session.

Not done
--------

- Setup at SS is +0.9 ps. A routed tile that changes at all will need the
  ECO round (repair on extracted parasitics, incremental route) that this
  run did not need.
- The tree's imbalance between gated and free branches costs setup slack and
  most of the hold buffers. Better balancing was not tried.
- Sign-off was run a second time on the same layout, with ``test_mode``
  allowed as an unread input and with ``--record``. Every check passed
  except ``record``, which failed only because its pending row no longer
  covered a failure once the run had written ``runs/signoff.csv``::

      PASS  structure    7 of 7 items passed, 50 s
              note: unread inputs that are listed: 1
      FAIL  record       0 of 1 items passed, 0 s
              fail pending/run: nothing fails under the pending row adt_tile:record:run: remove the row
      SIGNOFF FAIL adt_tile (not signed off): 26 passed; failed: record

  The row was removed and the figures committed. A third full run on the
  same layout then passed every check::

      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS adt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

- The RTL changes after the freeze (commits cf66208 and 463ee59, in the
  top's modules and the package) count among the inputs of the tile's
  sign-off report, so the top's ``levels`` check failed on round 12b until
  the tile's run was repeated. ``signoff run signoff/adt_tile.toml`` on the
  same layout, with the RTL of 463ee59 and signoff 1.6d, passed again with
  the same figures::

      PASS  equiv        5 of 5 items passed, 124 s
      PASS  rtl          5 of 5 items passed, 277 s
      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS adt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
