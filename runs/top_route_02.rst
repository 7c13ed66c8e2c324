Top route 02: round 5 to GDS, round 6 with the long nets repaired
=================================================================

Rounds 5 and 6 of the top, from the same RTL (frozen at 5d98df5). Round 5
is routed as it stood at the end of ``runs/top_route_01.rst`` and taken to
GDS and a full ``signoff run``; round 6 changes the legalization of
repeaters and the global route, from a new synthesis on.

Round 5: what the global route's slack was made of
--------------------------------------------------

The slack with global-route parasitics (-991.6 ps setup at SS, -250.4 ps
hold at FF) was read path by path on round 5's ``5_1_grt.odb``
(``estimate_parasitics -global_routing``, ``report_checks``, both corners).

The worst setup path ran from ``u_event_input`` in P0 to a clock gate of
``u_batch_table`` in P3. Its 352 um net ``table_slot[0]`` had four
repeaters (``u_batch_table/wire511`` to ``wire514``), all within 1 um of
each other at the load's end, and its guides were 323 um of M2::

     1  113.5   41.4   44.9  798.0 v u_event_input/_2980_/Y (BUFx5_ASAP7_75t_SL)
     1    2.6  174.1 1411.5 2209.5 v u_batch_table/wire514/Y (BUFx12f_ASAP7_75t_SL)

The repeaters belong to ``u_batch_table`` by hierarchy, so the legalization
step had moved them into P3 with the rest of their module's fence: 387
cells in all, up to 327.7 um (FLW-1000). 1,231 of the 1,446 buffers that the
repair after global placement added were such wire buffers.

The worst hold path (-238.9 ps) ended at a flop of ``g_column[3]`` whose
clock came 272.5 ps late through one buffer: the net ``clk_tap_3`` (five
pins within 65 um) had been routed round the spine's congestion, down to the
die's south margin, along it and back up at the east edge, about 400 um of
M4 and M5.

Round 5's detailed route
------------------------

The routing of round 5 was started again from its ``5_1_grt.odb`` in a
folder of its own, at eight threads, with the router's top layer named M7:
the first attempt had laid 954 um of signal wire on M8, because the detailed
router takes the global router's layer setting, which names M8 (at no
capacity) only to keep M7 open over the tiles
(``flow/scripts/top_drt_layers.tcl``)::

    [INFO DRT-0199]   Number of violations = 22538.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 9031.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 7837.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 3242.
    [INFO DRT-0199]   Number of violations = 1967.
    [INFO DRT-0199]   Number of violations = 1674.
    [INFO DRT-0199]   Number of violations = 1464.
    [INFO DRT-0199]   Number of violations = 1342.
    [INFO DRT-0199]   Number of violations = 1280.     (iteration 7, the last)
    Elapsed time: 2:22:11[h:]min:sec. ... Peak memory: 20143300KB.

Filler cells went in by the project's own step (``flow/scripts/top_fill.tcl``,
since the flow's ends with a placement check that the tiles' bounding boxes
fail), the density fill step copied the database, and the flow's final
report and GDS followed. The final report's own drop analysis, which feeds
every top strap, gave 6.64% on VDD and 4.35% on VSS.

Round 5's sign-off
------------------

``signoff run signoff/adt_top.toml -D top_work=build/top5r`` ran in full on
round 5's final database and GDS. The first attempt stopped its netlist
checks at once: Yosys refused the netlist written from the database, since
each clock buffer of the project's tree scripts drives a net of its own
name. The final report now renames such nets first
(``flow/scripts/top_final_names.tcl``, 425 nets), and the final report and
GDS of round 5 were made again with it.

The first full run (configuration of commit f684a2c with the tile's
typical Liberty added) ended ``SIGNOFF FAIL adt_top``, 15 checks passed.
Besides the misses of the layout, three came from the configuration and the
merge, and were mended for a second run:

- crossings: the top's configuration listed no ``[[crossing]]``; the
  specification's schemes are now listed (synchronizers of the
  handshakes, held data qualified by them, reset synchronizers, and the
  reset bypass in capture mode).
- lvs and drc: the tile in the top's GDS was not drawn as in its own GDS
  (design review S8). ``flow/scripts/top_gds_tile.py`` copied the tile's GDS
  into round 5's merge made without it, and that GDS was judged in the
  second run.
- sdc: the scan ports had no outside delay outside shift mode; they take
  the event ports' budget in the mode SDCs now, after the second run.

The second run (``--record``, on the configuration of commit 834e814 with
the tile's typical Liberty and a trial ``[[inserted]]`` entry) judged the
same database with the copied tile, and ended ``SIGNOFF FAIL adt_top`` with
16 checks passed:

==============  ========  ==================================================
check           result    figure
==============  ========  ==================================================
lock, design    pass
bench           pass      10 of 10 runs; latency 539, frame 212, BIST 6,611
coverage        pass      lines 100%, branches 100%
mutants         pass      29 of 30, 20 of 20
gatesim         fail      the BIST run on the final netlist (design review S7)
size            pass      22,886 cells synthesized
equiv, rtl      error     a trial ``[[inserted]]`` entry naming the tiles'
                          scan inputs, which signoff refuses; the first run
                          failed only on those 64 tile pins
structure       pass      67 listed lockup latches
crossings       pass      12 of 12
placement       fail      tile padding (tool), 414 cells over 30 um from a tap
macros          fail      77,591 bounding-box overlaps (tool)
grid            pass
routing         fail      1,270 router violations
power           pass      55.4 mW, of which 44.1 mW the tiles and SRAMs
ir              fail      7.85% VDD, 4.79% VSS (at most 2%)
drc             fail      115 markers in judged rules on 173 of 864 windows
lvs             fail      83 shorts; the cells now match
corners         pass
parasitics      pass
slack           fail      setup -937.3 ps (SS), hold -245.1 ps (func, SS),
                          -488.4 ps (shift, SS)
clocks          fail      port registers up to 294.8 ps from the mean (47.1);
                          skew 432.3 ps, latency 675.6 ps, slew 33.0 ps
electrical      fail      1,029 slew and 38 capacitance misses at SS
sdc             fail      scan ports outside shift (mended after the run)
constrained     pass
exceptions      pass
levels, goals   pass
record          n/a       the run wrote its figures to ``runs/signoff.csv``
==============  ========  ==================================================

Setup misses 1,150 of 14,946 endpoints at SS in func, by -155.9 ns in all.
The worst setup and hold paths are those of the global route above: the
collapsed repeaters (slew up to 3.02 ns at ``u_batch_table/wire517/A``) and
the column's stage B behind a clock net routed round the congestion. The
shift-mode hold misses run from the register port into the core (design
review S9). The drop is worst at the centroid and spy SRAMs, with the top's
21 M9 pin shapes of each net as sources.

The first run's DRC on the flow's merged GDS found 9,065 markers in rules
that stock blocks keep (M4.W.3 6,576, M4.S.1 1,948, M4.AUX.3 434, and
others) on 173 of the die's 864 windows. On the GDS with the copied tile the
same windows gave 115 (M4.S.2 72, M5.S.2 14, V4.S 12, and fewer in six more
rules), around the weight SRAM in P1 and along the spine, where the detailed
route left its violations; most of the first run's markers came from the
vias that the merge had doubled.

The top's hand-off views were written from round 5's final database
(``make top-view-files TOP_WORK=build/top5r``): ``adt_top.lef``,
``adt_top.chains``, ``adt_top_bist.svf`` and the Liberty views at SS and FF,
each corner in a session of its own.

Own checks on round 5
---------------------

- Scan shift simulation (``scripts/scan_shift.py``) on the routed netlist
  with the routed tile: PASS, 32 chains of 1,185 to 1,187 flops, spread 2
  (0.17%), 67 lockup latches.
- Track use at the spine cuts (``scripts/check_spine_cuts.py``) on the
  final database::

      cut         x_um    M2    M4    M6  total  tracks  budget    use
      P0        57.402    58   111    50    219     622     528  35.2%
      P1       192.618   162   148    78    388     622     528  62.4%
      P2       327.834   156   145    69    370     622     528  59.5%
      P3       463.050   104   153    78    335     622     528  53.9%

  It failed as it should with a budget of half the tracks (cuts P1 to P3
  over 311), and on a database without routed nets.
- SLVT share (``scripts/check_slvt.py``): PASS, 22.1% of the top's own
  cells, 14.9% with the tiles; 263,253 standard cells in all.
- No instance on a tile's L (``scripts/check_l_overlap.py``): PASS, 0 of
  114,458 instances.
- Four-state simulation (``scripts/four_state.py``) of the routed netlist
  with the routed tile: PASS, every judged output known after reset.
- Flat timing across both levels in sta (``scripts/flat_timing.py``, each
  tile copy with the tile's sign-off SPEF, the top with its own): FAIL, as
  the top's own timing does. Func at SS: setup -937.3 ps (TNS -157.4 ns),
  hold -294.7 ps, from a flop inside ``u_tile_3`` to the lockup latch after
  its chain, 50 ps worse than the top's run sees through the tile's view.
  Shift: hold -488.4 ps at SS, and ``check_setup`` is not clean, since the
  script lifts the case analysis on ``scan_en`` in shift mode and then
  leaves the port without an input delay; that is a fault of the script,
  not yet mended.

Round 6
-------

Changes, each from a path or report read above:

- Repeaters (``wireN``, ``load_slewN``) stay where repair put them: inside
  a pocket they join it, outside the pockets they stay where a row lies
  under them, and over a tile they go to the nearest row or pocket
  (``flow/scripts/top_detail_place.tcl``). ``check_top_floorplan.py``
  counts them apart from their module's fence.
- The detailed router stops at M7.
- Settings from global route on live in ``flow/top/route.mk``, so that a
  change there reruns only those steps; global route and route are hashed
  stages.

The first run of round 6 (commit 46767c1) resynthesized, since the
configuration had changed, and placed the repeaters as planned::

    [INFO FLW-1143] top detail place: repeaters: 814 join the pocket they stand in, 450 stay outside the pockets, 182 moved off a tile (1945.3 um in all)
    [INFO FLW-1000] top detail place: 99 fenced cells moved into their region, 65.1 um in all, at most 1.3 um
    [INFO RSZ-0032] Inserted 2937 hold buffers.
    worst slack max -5.66
    worst slack min 9.17

After the clock tree, setup was -5.7 ps (round 5: -52.5 ps) and hold
+9.2 ps with placement parasitics, with 2,937 hold buffers (3,913). Global
route left 442 of overflow, and with its parasitics setup was -1006.9 ps and
hold -81.8 ps. The worst setup path now ran four spine-long nets of 250 to
360 ps each, mostly on M2, whose resistance is about four times M6's in the
platform's layer table (46 against 12 ohm/um). The hold misses were in P0's
event assembly rows and the column's stage B, behind a clock net of the
spine again taken round the congestion (``delaybuf_82_clk``, 155 ps at FF).

The same clock-tree database was routed again with the router's
resistance-aware mode for the 10% most critical nets
(``-critical_nets_percentage 10 -resistance_aware``): overflow 420, setup
-452.8 ps, hold -58.9 ps. The worst path was then the broadcast from stage A
in P1 to stage B of column 3, with three repeater hops of 200 to 407 ps. The
flow's own global-route step repairs design rules and timing after routing,
but its incremental routes refuse any overflow (GRT-0116): every call of
``global_route`` sets the router's options afresh, and the flow names them
only on the first. The top's step (``flow/scripts/top_grt.tcl``) now
repairs with global-route parasitics and names the options on each call.

The first run of that step stopped in legalization after ``repair_design``
(DPL-0036): repair had put wire buffers over the tiles, farther from any row
than the legalizer looks. Cells that stand on no row now move to the nearest
row first (``top_move_to_rows`` in ``flow/scripts/top_place_check.tcl``;
3,057 cells on round 6's unlegalized placement, none on a second pass). The
second run reached ``repair_design`` again and was stopped by hand in it,
10 minutes in with 2,000 of 30,930 nets done while the sign-off run and
round 7 shared the machine; round 7 carries the same step. Round 6 has no
result after its global route.

Round 7
-------

Round 7 (commit 834e814, in ``build/top7``) starts from synthesis with the
fixes that round 5's sign-off run called for:

- taps in the notch rows, wherever a point of a row stood more than 25 um
  from one (658 added; the first attempt marked them FIRM, which the
  project's legalization takes for stage B, and stopped with DPL-0036, so
  they are LOCKED like the flow's own);
- the top's scan flops select on ``shift_enable`` (design review S7);
- ``reg_clk``'s root delayed to ``clk``'s mean arrival (design review S9);
- the tile's GDS copied in as new cells (design review S8), and nets that
  share a clock buffer's name renamed before the final views.
- the timing ECO on the routed database (``flow/scripts/top_eco.tcl``, the
  ``top-eco`` stage: repair with extracted parasitics, each corner read on
  its own, and only the touched nets routed again), written this round and
  not yet run on any database.

After the clock tree, round 7 stood at -7.7 ps setup and +8.6 ps hold with
placement parasitics, with 4,253 hold buffers; ``reg_clk``'s registers
came to 595.4 ps against ``clk``'s 595.3 ps behind 21 delay buffers::

    [INFO FLW-1150] top rows: 658 taps added where a point of a row stood more than 25 um from a tap
    [INFO FLW-1156] top scan swap: 6041 scan flops select their scan input on shift_enable
    [INFO FLW-1153] top clock: 21 buffers ahead of reg_clk's tree, its registers at 595.4 ps against clk's 595.3 ps
    [INFO RSZ-0032] Inserted 4253 hold buffers.
    worst slack max -7.74
    worst slack min 8.58

Round 7's global route left 381 of overflow after fifteen iterations (420
in round 6), with -622.6 ps setup and -63.7 ps hold with its parasitics.
The repair that follows it ran for the first time here: ``repair_design``
inserted 879 buffers in 427 nets and resized 28 cells, 474 cells that stood
on no row moved to the nearest one (13,399 um in all), and the incremental
route kept the overflow (468) instead of stopping::

    Total          4712416        960515           20.38%             9 /  1 / 381
    worst slack max -622.61
    worst slack min -63.71
    [INFO RSZ-0038] Inserted 879 buffers in 427 nets.
    [INFO FLW-1146] top global route, after repair_design: 474 cells stood on no row and were moved to the nearest one, 13399.3 um in all
    Total          4712416        978319           20.76%            10 /  1 / 468
    [INFO RSZ-0094] Found 411 endpoints with setup violations.

``repair_timing`` then brought the worst setup slack to -171.0 ps within
its first 200 passes, and stood there after 1,140 passes, on an endpoint at
``u_control/u_regfile/core_rdata``; it was still running when this record
was written, and round 7 has no result after its global route yet.

