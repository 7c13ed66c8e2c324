Top route 04: the spine's tracks, round 12 routed
==================================================

Round 12 continues from round 11's clock tree (RTL of 463ee59, round 10's
power grid) with a new global-route setting. Its two variants ran side by
side from copies of round 11's work folder (``build/top12``,
``build/top12b``).

What held back the spine's tracks
---------------------------------

In round 11 the overflow (674 after the first route, 800 after the repair)
lay at the columns' pin fields in the spine, one or two tracks a gcell. The
guides of round 11's global route, counted at cuts across column 1's spine
(a scratch script on ``5_1_grt.odb``, reading each net's guides on M2, M4
and M6 between the tiles), gave 390 to 440 nets a cut, against 622 tracks
and 527 after the router's adjustment of 15% on every layer. The tiles own
M1 to M6, so the horizontal layers count only in the spine and the pockets,
where M4 and M6 reach no standard cell's pin: the adjustment there held
back 54 tracks a cut for pin access that those layers never give.

``flow/scripts/top_grt_layers.tcl`` now names each cut layer's adjustment
on one line, which the router, ``flow/scripts/top_spine_cuts.tcl`` and
``scripts/check_spine_cuts.py`` (``--adjustments``; seen to fail on a budget
too small and on adjustments it cannot read) all take. The two variants:

==========================================  ==================  ==================
global route, round 11's tree               12 (``top12``)      12b (``top12b``)
==========================================  ==================  ==================
adjustment M2 / M4 / M6                     15% / 0 / 0         5% / 0 / 0
overflow after the first route              26                  4
before the repair, setup / hold             -479.4 / -1.7 ps    -474.8 / -2.8 ps
``repair_design`` buffers                   568                 573
overflow after ``repair_design``            28                  3
``repair_timing``: buffers, resized, hold   27, 133, 79         11, 100, 76
overflow after the repair                   33 (30 on M6)       3 (2 on M6, 1 M7)
after the repair, setup / hold              -0.7 / -1.5 ps      -15.6 / +9.3 ps
==========================================  ==================  ==================

Round 11, for comparison: 674, 800, -39.9 / +5.6 ps. Variant 12b was taken
on to detailed routing with those 3 overflow left, against the project's
practice of routing in detail only without overflow: its report after the
repair lists one gcell, at (321.5, 23.9) um, inside
the lower tile of column 2, where no horizontal layer has a track and a net
of the register file from the south edge turns. Its worst paths after the
repair are the sequencer's frame count in P1 into ``ev_ready``'s register in
P0 (-15.6 ps) and the bias header from the sequencer into the bias bank
(-6.9 ps and less).

.. image:: img/top_route_04_r12_congestion.png

(the one overflowed gcell in magenta below P2; the red marks along the
spine are stage B's fixed cells, not overflow.)

The variant ran with the setting given to the flow on the command line;
commit 1ceb6af (branch ``round12``) writes it into
``top_grt_layers.tcl`` with the comment that gives its reason, and the
stage's hash for ``build/top12b`` was written from that commit's files, so
that ``make`` takes the work folder on from there (``scripts/stage.py``
hashes inputs by content, not path, since commit 4688357).

Detailed route
--------------

``make top-route TOP_WORK=build/top12b`` at commit 1ceb6af, 12 threads,
eight iterations after the first pass as before. The router's violations
after each pass, against round 5's (which routed on from 312 overflow with
15% held back on every layer):

=========  =======  ========
pass       round 5  round 12b
=========  =======  ========
0          22,538   33,479
1          9,031    18,076
2          7,837    16,259
3          3,242    11,063
4          1,967    9,622
5          1,674    9,053
6          1,464    8,351
7          1,342    8,120
8          1,280    7,595
=========  =======  ========

The route took 3 h 58 min (round 5: 2 h 17 min at eight threads), the last
pass 30 minutes, its last tenth about 18 minutes on one thread. After the last pass
(``5_route_drc.rpt``)::

    violations 7595
    zones: P0 3, P1 4680, P2 1, P3 133, other 35, spine 2743
    rules: Lef58EolKeepOut M4 1240, Short M3 927, Short M2 895, Lef58EolKeepOut M2 675, Short M4 646, ...
    places (x from, zone): 140 P1 3863, 160 P1 817, 360 spine 748, 240 spine 512, 380 spine 354,
      340 spine 312, 120 spine 248, 200 spine 232, 220 spine 209, 420 P3 124, 260 spine 113, ...

.. image:: img/top_route_04_r12b_drc.png

Earlier in the route, ``scripts/route_drc_summary.py`` on the
router's report after pass 5 (``5_route_drc.rpt-5.rpt``)::

    violations 9053
    zones: P0 3, P1 5071, P2 2, P3 393, other 43, spine 3541
    rules: Lef58EolKeepOut M4 1524, Short M3 1054, Short M2 1023, Lef58EolKeepOut M2 852, Short M4 731, ...
    places (x from, zone): 140 P1 4135, 160 P1 936, 360 spine 904, 240 spine 792, 380 spine 488,
      420 P3 355, 200 spine 333, 340 spine 325, 220 spine 281, 120 spine 256, 260 spine 117, ...

and on round 5's final report: P1 697, spine 340, P3 184, 58 elsewhere.

.. image:: img/top_route_04_r12b_drc5.png

(black: a violation after pass 5, drawn by ``top_picture.py --drc``.)

The violations gather where round 5's did, many times over: at the weight
SRAM's pin edge in P1, at its top and bottom ends, where its 269 pins on M4
(0.288 um apart) meet the densest logic of the pocket; in the spine under
the broadcast pins of columns 1 and 2, where stage B's flops and inverters
stand among the through traffic; and at the spy SRAM's pins in P3. The
global router's held-back tracks had stood for room that the detailed
router needs at exactly those places: on M4 beside the SRAM's pins, and on
M2 to M4 in the stage B fields, where every flop's input comes down from
the through nets and its output goes up to the tile's pins. With them given
to the global router, it fitted the nets (3 overflow against 674) in a way
that the detailed router could not lay out. The global route's overflow is
therefore no measure of routability here: round 12b's setting trades
overflow for router violations, and it is not kept for the next round.

After the route
---------------

With 7,595 violations left, the timing ECO's own detailed route would have
started from them and taken about as long again, so round 12b went on
without it: ``make top-final TOP_ECO=none TOP_WORK=build/top12b`` at commit
a250741 (``flow/scripts/top_eco_none.tcl`` passes the routed database on
unchanged). The ECO stage has still not run to its end on any database; a
trial of its repair steps on round 12b's global-routed database with that
stage's own guides (a scratch script: guides read back, nets renamed,
incremental global route, ``repair_timing``, legalization, the incremental
route's end) ran through without the stops seen on round 5's database. Its
slack figures there are not meaningful: the router warned that parasitics
are not estimated from read-back guides (GRT-0008), and the ECO itself
reads extracted parasitics instead.

Sign-off checks on round 12b
----------------------------

``signoff run signoff/adt_top.toml --only slack,clocks`` on round 12b's
routed database with the final step's renaming (``-D
top_work=build/top12b_route``, configuration of commit 792c2c2), before the
final step had ended::

    OPEN  slack        70 of 90 items passed, 189 s
      fail setup/func/SS: -0.2269 ns, scan_in[13] to u_control/u_reg_port/core_request$_SDFFE_PN0P_/SI;
           369 of 15313 endpoints miss, by 19.77 ns in all
      fail output_setup/func/SS: -0.005014 ns, u_control/u_core_reset/hold_n$_DFF_PN0_/QN to ev_ready
      fail hold/func/SS: -0.012418 ns, u_collect/select_sequence[4]$_DFF_P_/QN to
           u_threshold_bank/g_entry[20].threshold[3]$_DFF_P_/SI; 12 of 15252 endpoints miss
      fail hold/func/FF: -0.001586 ns, ...; 4 of 15252 endpoints miss
      fail hold/shift/SS: -0.049069 ns, u_control/u_reg_port/held_wdata[25]$_DFFE_PP_/QN to
           u_control/u_regfile/window_wdata[25]$_DFF_P_/D; 62 of 15300 endpoints miss
    FAIL  clocks       44 of 45 items passed, 373 s
      fail pending/port_skew/*: nothing fails under the pending row adt_top:clocks:port_skew/*: remove the row

Against round 5 (setup -937.3 ps, hold -245.1 ps in func and -488.4 ps in
shift) the routed top now misses setup by 226.9 ps and hold by 49.1 ps,
with parasitics extracted from wires that still hold the router's
violations, shorts among them, so these figures are approximate; the SRAMs'
views are typical only, so they are estimates as well. After the two scan
inputs, whose budget outside shift is the event ports' (-226.9 and -215.7
ps into the register port's scan inputs), the worst paths are the batch
table's write from ``u_event_input`` in P0 to the clock gates of
``u_batch_table`` in P3 (-192.9 ps and less), across the die in one cycle
into an enable checked against the gate's early clock. The stage B flops
now stand within the port-skew limit, and the pending row went.

``signoff run --only power,ir`` on the final database (``-D
top_work=build/top12b``, after ``make top-final TOP_ECO=none``)::

    PASS  power        5 of 5 items passed, 348 s
    FAIL  ir           2 of 3 items passed, 651 s
      pass drop/VDD: 1.3157 % (at most 2), 9.21 mV at clk_sram_u_control_u_centroid_u_sram (291.168, 102.87)
      pass drop/VSS: 1.6504 % (at most 2), 11.6 mV at clkbuf_2_0__f_clk_pocket_1 (155.952, 49.68)
      fail pending/drop/*: nothing fails under the pending row adt_top:ir:drop/*: remove the row

with the bumps as sources (96 points a net) and power 55.7 mW. Round 10's
grid (M8 and M9 straps alternating every 3.125 um; M6 pairs and M7 straps
over the SRAMs, the weight SRAM's halved) thus holds the drop under 2% on a
routed top: 1.32% and 1.65% against round 5's 9.32% and 6.61%. The SRAMs'
power is what their Liberty and ``power.macro_mw`` state, so these figures
are estimates. The pending row went. A first run on the routed database
before the final step (``build/top12b_route``) stopped: "the current of
clkbuf_regs_0_clk, rebuffer1968, ... and 8166 more cannot be counted, since
their supply pins are on no supply net"; cells added after the floorplan
get their supply connections only in the final step's ``global_connect``.

``scripts/check_spine_cuts.py`` on round 12b's final database, with the
budgets of commit 792c2c2 (15% held back on each cut layer)::

    cut         x_um    M2    M4    M6  total  tracks  budget    use
    P0        57.402    41    98    60    199     622     527  32.0%
    P1       192.618   166   152    80    398     622     527  64.0%
    P2       327.834   171   164    79    414     622     527  66.6%
    P3       463.050   161   163    86    410     622     527  65.9%
    check_spine_cuts: every cut within its budget

(round 5: 219, 388, 370, 335). The cuts at the pockets' east edges stay
within budget; the router's trouble lies in the stage B fields between
them, where the same through traffic meets stage B's cells and stubs.

The full sign-off run
---------------------

``signoff run signoff/adt_top.toml -D top_work=build/top12b`` (all checks,
``--out build/signoff_r12b_full``, without ``--record``), started on the
final database with the pending file as it stood before the IR row went;
it ended ``SIGNOFF FAIL adt_top (not signed off): 17 passed; failed: ir,
sdc, levels, record; open: equiv, rtl, placement, macros, routing, drc,
lvs, slack, electrical``:

==============  ========  ==================================================
check           result    figure
==============  ========  ==================================================
lock, design    pass
bench           pass      10 of 10 runs
coverage        pass
mutants         pass
gatesim         pass      10 of 10 runs on round 12b's final netlist
size            pass
structure       pass      the listed lockup latches
crossings       pass      12 of 12
placement       open      tile padding (tool)
macros          open      bounding-box overlaps (tool)
grid            pass
parasitics      pass
corners         pass
slack           open      as above (setup -226.9 ps, hold -49.1 ps)
clocks          pass      44 of 44, port skew among them
electrical      open      235 pins over the slew limit at SS (0.797 ns at
                          ``wire1051/A``, a column 1 broadcast net)
sdc             fail      only the two pending rows of the scan ports'
                          delays, which now find nothing to cover and went
constrained     pass
exceptions      pass
power           pass      55.7 mW
ir              fail      only the pending row, which went (1.32%, 1.65%)
equiv           open      the tiles' 64 scan inputs (tool)
rtl             open      the same (tool); 4 of 6,288 registers undecided
lvs             open      164 shorts, VDD to VSS among them
routing         open      the router's violations
drc             open      3 of 20 items pass; in rules that stock blocks
                          keep, M4.S.2 376, M5.S.2 104, M4.AUX.3 38, M4.S.1
                          38 and others, at the SRAMs' pins and in the spine
levels          fail      the tile's sign-off report predates the RTL
                          changes after the freeze (commits cf66208,
                          463ee59), which it counts among its inputs: the
                          tile's run is to be repeated
record          fail      the figures differ from those recorded for round
                          5 in ``runs/signoff.csv`` (this run was not made
                          with ``--record``)
goals           pass
==============  ========  ==================================================
