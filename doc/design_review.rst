Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each fault that could be shown is listed
with the case that fails, the change made and what covers it now. A second
set of cases (S1 to S9) came later, from the plan and from runs. "Bench"
names a run of ``tb/adt_tb.sv``, and the state of each cover is given in
the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 32 30

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - A cut through the spine at the east edge of P1 carries about 600
       east-west nets (the broadcast fan-out from a pocket stage B plus the
       through traffic) against about 440 usable tracks, and the weight SRAM
       blocks M1 to M4 there.
     - high
     - Stage B stands in the spine under the tile pins, one register per
       column and bit feeding both tiles. Configuration travels on the
       broadcast. Each cut has a track budget, and the crossing at P1 runs
       on M6 over the SRAM.
     - Track count at each cut on the placed top (``runs/top_place_02.rst``):
       459 nets at P1 against 466 tracks. On round 5's routed top
       (``scripts/check_spine_cuts.py``, ``runs/top_route_02.rst``) the
       cuts carry 219, 388, 370 and 335 nets on M2, M4 and M6, against 622
       tracks and a budget of 528. Global route still leaves 312 to 420 of
       overflow between the cuts, and round 5's detailed route 1,270
       violations along the spine and in P1 (open). Round 7's global route
       (``runs/top_route_03.rst``) puts the overflow at each column's pin
       field, worst at column 1's beside P2: about 620 tracks' worth of
       horizontal guides over its 31 um against about 640 tracks, most of
       it nets with a load in the field and others beyond (open). Round
       12b (``runs/top_route_04.rst``) held back no tracks on M4 and M6 and
       5% on M2: 3 overflow, but the detailed router left 8,120 violations
       after seven passes, in the stage B fields of the spine and at the
       weight SRAM's pins in P1, so the held-back tracks stay. Those at
       the SRAM came from the placement: the global placer had spread P1's
       cells over the SRAM. Round 13 (``runs/top_route_05.rst``) mends it
       and left 5,037 violations, three at the SRAM and 4,984 in the stage
       B fields, 3,932 in column 1's, where its global route overflowed.
       Round 14 (``runs/top_route_06.rst``, branch ``tile-pins``) spreads
       the tile's pins over its whole edge: 13 overflow, none in a field.
       Its detailed route left 1,024 violations, 947 of the spine's 990
       within 1.5 um of six M7 straps' via stacks, where the buses enter
       the tiles' pin fields; round 15 takes those six straps' stacks out
       of the spine (``runs/top_route_07.rst``) (open).
   * - R2
     - Per-column chains cannot balance: P3 holds the 1,280 threshold flops
       and P0 none, about 15% apart against a 1% limit.
     - high
     - All top scan flops are ordered along the spine and cut into 32 equal
       slices, one per chain.
     - Tile chains of 498 and 499 flops. The top's 32 chains are 1,185 to
       1,187 flops (0.17%), and the scan shift simulation passes through all
       of them on round 5's routed netlist (``runs/top_route_02.rst``).
   * - R3
     - ``rst_n`` falls mid-event with ``ev_valid`` high, and a synchronously
       reset ``ev_ready`` takes a beat while the core is in reset.
       ``reg_ack`` has the same exposure.
     - high
     - ``ev_ready`` and ``reg_ack`` are gated by their domain's
       asynchronously asserted reset. Minimum reset lengths are specified.
     - Bench ``resets``.
   * - R4
     - The latency count left out the serial requantization, the SRAM lead
       and the collection, about 540 cycles instead of 520.
     - medium
     - The distance stream starts on embedding byte 0, slot 0 is collected
       first, the release queue holds two batches, and L is derived from the
       RTL's stages.
     - Every bench run checks each event's latency against L, and
       ``workload`` prints it.
   * - R5
     - Feature fan-out, byte select and an 8 x 8 multiply in one 941 ps
       stage at SS.
     - medium
     - Feature byte and weight bytes are registered at the array, then
       multiply, then accumulate.
     - Tile timing at SS: +66.8 ps placed (``runs/tile_place_01.rst``),
       +0.9 ps routed in sign-off (``runs/tile_route_01.rst``).
   * - R6
     - A requantization constant or threshold written mid-batch splits one
       batch between two configurations.
     - medium
     - Configuration is writable only when stopped and drained. Other writes
       are acknowledged, ignored and flagged in ``ERROR``.
     - Bench ``registers``.
   * - R7
     - A TAP BIST start with the engine running corrupts results and the
       spy buffer.
     - medium
     - A start is accepted only when stopped and drained and is otherwise
       refused and shown in the BIST status. BIST holds ``ev_ready`` low,
       blocks spy writes and holds window requests.
     - Bench ``bist``.
   * - R8
     - An event that straddles the frame end with a gap in its beats splits
       between two batches.
     - medium
     - P0 assembles whole events and sends each as eight consecutive beats
       only if the transfer ends within the frame.
     - Bench ``input`` (stalls and frame edges).
   * - R9
     - Without a write mask, four 32-bit writes to a weight word keep only
       the last quarter.
     - medium
     - Staging registers in the windows; the SRAM is written with the last
       part.
     - Bench ``registers`` loads and reads back every word.
   * - R10
     - A read-out of 256 spy entries under traffic never matches one moment.
     - medium
     - A freeze bit, set by software or by the first anomaly.
     - Bench ``registers``.
   * - R11
     - The top's share of the IR budget was too small for 1.5 W/mm2 under a
       50 um bump array.
     - medium
     - 0.4% in the tile and 2.0% in the top, bump feed points on the M9
       straps, and an M7 to M9 mesh sized from the bump pitch.
     - ``signoff`` ir: tile 0.27% against 0.4% (``runs/tile_route_01.rst``);
       round 5's top 7.85% on VDD at the centroid SRAM, against 2%, with the
       top's M9 pin shapes as sources (``runs/top_route_02.rst``), and
       9.32% (VDD) and 6.61% (VSS) with the bumps as sources
       (``scripts/bump_sources.py``, ``signoff/adt_top_bumps.toml``). Trials
       on round 5's database with more straps over the SRAMs and a denser
       M8 and M9 mesh read 1.82% on VDD; round 8's grid carries them
       (``runs/top_route_03.rst``), not yet measured on a routed top (open).
   * - R12
     - Sizing the tile from the plain flops reads 62% after the scan swap,
       and a notch of 0.6 of the height leaves the pocket too short for the
       weight SRAM.
     - medium
     - The L is sized from the scan-swapped area at the final synthesis
       settings, and the notch is 40 um deep.
     - ``scripts/check_floorplan.tcl`` in CI: 58.0% of the L core.
   * - R13
     - ``tdo`` launched on the falling edge of ``tck`` fails a 20 ns budget
       counted from the rising edge.
     - medium
     - The budget counts from the falling edge, as the tester strobes one
       period after it, and the SDC says so.
     - ``signoff`` timing of ``tdo`` in every mode, and the TAP reads in
       bench ``bist``.
   * - R14
     - The tools see the L-shaped tile as its bounding box: no rows in the
       notches, and the overlap check fails every pocket instance.
     - high
     - The tile LEF describes the L with OVERLAP shapes and obstructions
       only over the L; rows and taps in the notches are rebuilt by script.
       The sign-off overlap item stays open as a tool limitation, and our own
       check that no top instance touches the L stands in.
     - ``runs/top_place_01.rst`` records what each tool does with the L;
       ``scripts/check_l_overlap.py`` passes on the placed top and on round
       5's final database, and fails on a cell moved into an L. Sign-off's
       placement padding and macro overlap items stay open with 'tool:'
       rows in ``signoff/pending``.
   * - S1
     - ``rst_n`` alone after beat 2 of an event: the source still holds
       beat 3, which the engine then takes as beat 0, and every later event
       is misaligned without any error.
     - high
     - The interface requires the source to drop a begun event when
       ``rst_n`` is asserted and restart with beat 0.
     - Bench ``resets`` pulses ``rst_n`` after each of the eight beats.
   * - S2
     - BIST accepted after software loaded part of the weights destroys them
       silently, and nothing stops an engine start during BIST.
     - medium
     - BIST sets ``MEM_INVALID``, which software clears after reloading,
       and a write of ``RUN`` is refused while BIST runs or the bit is set.
     - Bench ``bist``.
   * - S3
     - Beats near a frame boundary enter the wrong feature-buffer half
       unless the event bus and broadcast delays are equal.
     - medium
     - P0 sends the write half with every beat; the broadcast tags only
       select the half that is read.
     - Bench ``workload`` and ``input``.
   * - S4
     - An event whose last beat lands at frame cycle 204 with a slot free
       waits 220 cycles, not 205, so an L derived from 205 is short.
     - medium
     - L is derived from the 220-cycle wait (specification, Latency).
     - Bench ``input`` (last beats at frame cycles 203 and 204) and the
       phase drift in ``workload``.
   * - S5
     - The top's global route with BIST comparing the weight SRAM's 128-bit
       read data in P2 and the centroid stage A in P1: 39,058 overflow, with
       read data of both SRAMs crossing the P1 cut.
     - high
     - Each SRAM wrapper compares its own read data for BIST and returns one
       mismatch bit, and the centroid stage A stands beside its SRAM in P2.
     - Bench ``bist`` (6,611 cycles), coverage and mutants on that RTL;
       global route of ``runs/top_route_01.rst``.
   * - S6
     - The bias bank's 48-entry read multiplexers beside the weight SRAM in
       P1: at the fifth global-route iteration, 40,687 of the vertical and
       16,097 of the horizontal overflow counts in the congestion report
       name its nets, all between x = 140 and 200 um.
     - high
     - The bias bank moves to P0, which holds only the event input and has
       no SRAM. Its 128-bit header crosses the P0 cut, which carried 109 nets.
     - Global route of ``runs/top_route_01.rst``.
   * - S7
     - The bench's BIST run pulses ``scan_en`` in functional mode. In round
       5's final netlist every top scan flop selected its scan input on
       ``scan_en`` alone, so the pulse shifted every chain, and the run
       failed after it (``res_data`` changing while ``res_valid`` was low,
       ``reg_ack`` with no transfer).
     - high
     - The top's scan flops select on ``scan_en`` and ``test_mode``
       together, the net that already enables the top's clock gates in
       test. The tiles keep ``scan_en``, which their clock gates take.
     - ``signoff`` gatesim of round 5 (``runs/top_route_02.rst``); the fix
       is in round 7's floorplan, not yet run to a final netlist (open).
   * - S8
     - The flow's GDS merge reads the tile's GDS into the top's layout by
       cell name. The tile's generated vias share the top's via names, so
       each was added to the other: the tile in the top's GDS was not drawn
       as in its own GDS, and the top's vias took the tile's shapes.
     - high
     - The merge leaves the tile empty, and ``flow/scripts/top_gds_tile.py``
       copies the tile's GDS in as new cells and checks every layer's shape
       count against the tile's own GDS.
     - ``signoff`` lvs on round 5's GDS: the cells item failed with the
       flow's merge and passed with the copied tile; the script fails on a
       top whose tile is not empty.
   * - S9
     - In shift mode ``clk`` and ``reg_clk`` are timed in phase, and the
       core's tree is about 500 ps longer than the register port's: round 5
       missed hold by up to 488 ps from the register port into the core.
     - medium
     - ``reg_clk``'s tree is delayed at its root to the mean arrival of
       ``clk`` at the top's registers (``flow/scripts/top_post_cts.tcl``).
     - ``signoff`` slack in shift mode (open until a round with the fix is
       routed).
   * - S10
     - Two paths cross most of the die in one cycle: a register read of
       the bias bank, from the register file in P2 to P0 and back, and the
       slot logic's batch-table write, from P0 to the table's clock gates in
       P3. Round 7's global route missed setup on them by 239 ps and 230 ps.
     - high
     - The banks register their read data and the register file ends those
       reads a cycle later; the write leaves P0 from registers and lands a
       cycle after its transfer starts, before the frame end, with the input
       busy until it lands (RTL after the freeze, commit cf66208). The bias
       header leaves P0 from registers, its group named a cycle ahead.
     - Bench ``registers`` reads back every bias and threshold, and every
       bench run checks each result's release time; at round 9's global
       route neither path is among the ten worst (``runs/top_route_03.rst``).
       The next worst, the bias header from P1 to P0 and back (-213.8 ps),
       is registered in P0 the same way (RTL of round 11), with every bench
       run computing with the biases. Round 11's global route: -39.9 ps
       after its repair, none of the three among the worst. Round 12b,
       routed: the batch-table write missed by 192.9 ps at sign-off, and
       round 13's global route by 94.7 ps, since the table's clock gates
       check the enable against a clock 240 ps ahead of the registers'. The
       table now registers the write in P3 before the gates (RTL after the
       freeze, bench, coverage and mutants passing). Round 14, routed with
       it: no path into the batch table is among the 34 endpoints that
       missed setup at SS in an STA session with its extracted parasitics
       (``runs/top_route_07.rst``).
   * - S11
     - The engine's state (event input idle, batch table not busy, release
       queue empty) was gathered by a glue gate at the top, which no fence
       holds. Round 14's placer put it beside P3, so the stop decision ran
       from P0 to P3 and back to the sequencer in P1, about 590 um in one
       cycle: -164.3 ps at sign-off, the worst setup path.
     - medium
     - The sequencer gathers the state itself, so the gate stands in P1's
       fence (RTL after the freeze, commit 47de206, function unchanged).
     - Bench 10 of 10, coverage 100% of lines and branches, mutants 30 of
       30 and 20 of 20 on that RTL. Round 15, routed and finished by the
       threshold ECO: every core path meets setup at SS in ``signoff
       run`` (``runs/top_route_08.rst``).
   * - S12
     - The tile's timing view gives each output one clock-to-output arc,
       built on the tile's latest clock path, so the top's timing reads a
       path from an early tile flop as longer than it is. Round 14 met hold
       with the views and missed it by 38.3 ps at FF in flat timing
       (``scripts/flat_timing.py``), from a tile's last scan flop into the
       lockup latch after it.
     - medium
     - The flow's constraints take 20% off the tiles' data arcs on early
       paths, so that the flow's hold repair covers these paths; sign-off's
       modes are unchanged, and flat timing judges the result.
     - On round 14's database and views the derate gives -26.4 ps on that
       path where flat timing gives -38.3 ps. Round 15's flat timing: the
       worst hold path of every mode starts at a scan input or ``scan_en``
       (-23.0 ps at FF), no longer at a tile's scan output; whether any path
       into a lockup latch still misses was not read
       (``runs/top_route_08.rst``).
   * - S13
     - Every ECO on a routed database extracted parasitics in the session
       that then routed or wrote it, and an extraction rewrites the nets'
       wires in the database it runs on: round 14's sizing ECO met
       1,772,188 router violations, a slew ECO on the tile 282,036, and the
       first threshold ECO on round 15 wrote a layout with 34,251 markers
       at sign-off's routing check (round 15 routed: 373 router violations).
     - high
     - The ECO's parasitics come from a session of their own that writes
       no database (``flow/scripts/top_eco_extract.tcl``); the ECO on the
       routed top swaps threshold flavours only, which moves no cell and no
       wire, and stops if the wires' encoding changes (commits 67a8467,
       7880f33).
     - ``runs/top_route_08.rst``: the wire encoding summed after each step
       (4,606,711 words until the extraction, 1,960,441 after it); round
       15's ECO run again with the change: wires unchanged (4,606,711
       words), and sign-off's routing check on its final database read 369
       markers against the router's 373 (34,251 on the damaged one).
   * - S14
     - The flow's constraints timed the scan ports with no outside delay,
       while the func, capture and bist modes give them the event ports'
       425 ps, so the flow never repaired what sign-off timed there: round
       15 missed setup from ``scan_in[4]`` by 86.7 ps, and into
       ``scan_out[15]`` by 55.7 ps, in those modes.
     - medium
     - The flow's constraints give the scan ports 425 ps (commit 9480982).
     - Round 17, built on it: every scan port meets setup in every mode at
       sign-off; ``scan_in[31]`` still misses hold at FF by 3.5 ps in func,
       capture and bist (round 15: 6.3 ps) (``runs/top_route_09.rst``); its
       global route showed the finding S16.
   * - S15
     - A requantizer select net of the tile, fanout 98, met the slew limit
       on the repair's estimates and broke it on its routed wire: 15 pins
       over at FF in round 15, 21 with a 20% slew margin in round 16.
     - low
     - The tile's flow constraints bound fanout at 32, so that the repair
       splits the net before routing (commit 5ecb854).
     - Round 17's tile: the repair split 42 nets with 393 buffers, and
       ``signoff run`` passed every check, electrical among them
       (``SIGNOFF PASS adt_tile``, ``runs/top_route_08.rst``).
   * - S16
     - With the scan ports' 425 ps (S14), the flow's constraints timed a
       scan input into a register-port register, where two chains start,
       under the core period that bounds the clk to reg_clk handshakes,
       with clk's latency counted in the input delay: round 17's global
       route read -202.2 ps on setup there, which no repair can mend, and
       its hold repair left -33.3 ps on the same paths. The sign-off modes
       bound those paths by reg_clk's period, since a scan input is
       captured only in shift, at the tester's period.
     - medium
     - The flow's constraints take the same bound as the func, capture and
       bist modes (commit e93a866).
     - Round 18, built on it (``runs/top_route_10.rst``): setup +9.3 ps
       and hold +8.5 ps after the clock tree (round 17: -188.3 and -35.2
       ps), with 3,052 hold buffers against 5,351. Its routed sign-off
       misses hold for another cause (S17).
   * - S17
     - Round 18 repaired slew and capacitance 20% inside their limits, to
       answer round 17's 119 routed pins over the slew limit. It put 27%
       more cell area (45 more buffers, 67 more hold buffers) where the
       broadcast wires enter column 1's pin field, the router left 708
       violations there (round 17: 86, 1,863 in all), and the global route
       took the spine's clock net ``clk_spine`` down to the south edge and
       back (guides 75.3 um outside its pins). The west half of the spine's
       tree came out about 110 ps later than the east half at FF, and
       sign-off read hold misses at FF on 601 endpoints in func (-81.2 ps)
       and 64.8 ps of clock skew at the event port's registers.
     - high
     - The margin is taken out (commit 09287ce). The global route stops the
       build when a clock trunk net's guides stray more than 20 um from its
       pins (``scripts/check_clock_trunk.py``, commit f0ee9ee), before a
       detailed route of two hours. The trunk's four nets are routed alone
       first and keep those routes (``flow/scripts/top_grt_trunk.tcl``,
       commit c1483cc), since the detour came back in round 22's first
       route, before any repair.
     - The check fails on round 18's global route (75.3 um) and on round
       22's full route (75.3 um), and passes on round 17's (14.9 um), round
       18b's (4.7 um), round 19's (4.7 um) and round 22's with the trunk
       routed alone (0.5 um, ``runs/top_route_14.rst``).
       Round 19, without the margin, routed with hold misses at FF of 7.5
       ps (func) and 17.9 ps (shift) against round 18's 81.2 ps
       (``runs/top_route_11.rst``). Open: its clock port skew (84.5 ps, 2
       registers) and clock slew at TT (67.8 ps, a delay buffer of the tree
       driving 17 flops over 65 um) fail. Round 22's sign-off passes
       its clocks check, clock port skew among them (34 ps,
       ``runs/top_route_14.rst``).
   * - S18
     - Most of the spine's router violations stand at the via stacks that
       each M7 strap drops onto every rail there, a 0.51 um bar on M3 and
       M4 every 0.54 um: in round 17, 287 of the 356 violations in the
       band within 1 um of a stacked strap, 30 of its 73 M3 supply shorts
       at a pin of a cell placed under one, and 7 of 207 M4 tracks free at
       such a strap in column 2's field.
     - medium
     - Hard placement blockages over the stacked straps in the pin fields,
       from legalization on (commits 352302c to c71d333), taken out again
       in commit 45f720d, since round 19 gave no sign that they help. The
       detailed route now goes on from the routed database in a stage of
       its own (``flow/scripts/top_drt_more.tcl``, commits 45f720d and
       b033350), since the router's count was still falling when it
       stopped after eight iterations.
     - Open. Round 22 (``runs/top_route_14.rst``) left 317 router
       violations after eight iterations, 152 in the spine, about 100 of
       them at x = 320 to 340 um; its continued route left 415 and is not
       used. Its sign-off finds 116 routing shorts, 28 LVS shorts and 7 DRC
       markers, these at x = 335 to 339 um. The continued route, 15 more
       iterations on round 17's routed database (round 17m, ``runs/top_route_12.rst``), took the router's
       count from 390 to 257 (330 to 201 in the spine), sign-off's routing
       shorts from 170 to 35 and its LVS shorts from 44 to 4, and sign-off's
       DRC check passes on it; the field at x = 320 to 340 um kept 77 of
       its 82. The buffer ECO routed on round 17m left 103 (52 in the
       spine, 36 at x = 320 to 340 um) and sign-off 9 LVS shorts, 25 of the
       router's at two tiles' edge on nets from buffers in the channel,
       four of them new (round 21, ``runs/top_route_13.rst``). The keep-out: round 18b, with round
       18's slew margin, left 1,812 router violations against round 18's
       1,863 (3% fewer). Round 19, without the margin, left 611 against
       round 17's 390, 256 in column 3's field and 193 in column 2's
       against 79 and 58 (``runs/top_route_11.rst``). Its sign-off found
       261 n-wells without a tap in the spine, where the blockages had kept
       the filler cells out; the fill step took them off first from
       commit 86670e2 until the keep-out was taken out, and round 19f, the
       same routed database with the fill redone, passed the wells item.
   * - S19
     - The register port's held write data into the register file (from
       ``reg_clk`` to ``clk``, timed in shift with both clocks in phase at
       the tester's period) missed hold at FF after routing in rounds 15,
       17, 17m and 19, by 14.3 to 17.9 ps on 49 to 74 endpoints, though the
       flow had repaired it to its 10 ps margin and the threshold ECO
       could slow its cells no further.
     - low
     - The flow's constraints give hold from ``reg_clk`` to ``clk`` 33 ps
       of uncertainty in place of 8 ps, so that the flow's repair leaves
       about 35 ps there (commit 45f720d); sign-off's modes and the timing
       view keep 8 ps.
     - Open. Round 22's sign-off reads hold -11.7 ps at FF on 8
       endpoints in every mode, worst into ``scan_lockup_10_0``, and flat
       timing -31.2 ps at FF in shift from ``scan_en``
       (``runs/top_route_14.rst``); whether the held write data's paths
       are among the 8 endpoints was not read. Round 20 is built on it,
       with hold +0.9 ps at global route in the flow's view; it was not routed to its end
       (``runs/top_route_12.rst``). The buffer ECO, which reads the same
       constraints, put 257 hold buffers on round 17m's routed database,
       and sign-off then read hold met in every mode and corner (round
       21, ``runs/top_route_13.rst``); flat timing still misses by 20.9 ps
       in shift from ``scan_en`` and 8.6 ps into a lockup latch.
   * - S20
     - ``rst_n`` falls a few tens of picoseconds before the edge that ends a
       register write's execute cycle. The synchronized core reset, asserted
       at once, was ANDed into the write strobe (and so into the REQUANT1
       clock gate's enable) and into the D input of the acknowledge, which
       has no core reset, so the acknowledge could be set while the gate
       missed the edge: a write acknowledged and never done. The bank write
       strobes, the SRAM window requests and grants and the spy buffer's
       record strobe took the reset the same way.
     - high
     - No strobe, clock-gate enable, SRAM control or register without reset
       takes the core reset through logic. The request's state, the window
       grants and the BIST start decision take it through a register of
       their module, at one edge (commit 65fbf6d).
     - ``scripts/check_reset_paths.py`` (``make reset-paths``, CI) on the
       synthesized RTL: pass; 260 faults on the RTL before the change, and
       a fail on a register file with the strobe's reset term put back
       (``make reset-paths-fault``). Zero-delay simulation cannot show the
       race itself, and no bench run does. Round 22 lays this RTL out
       (``runs/top_route_14.rst``); the top's sign-off on it proves the
       final netlist equal to the RTL, with ``scan_en`` and ``test_mode``
       at 0, in every item but the tiles' 64 scan inputs (the 'tool:' rows), and
       its gate-level bench runs pass.
   * - S21
     - A BIST run ends with the weight SRAM failing (status 0x13), and
       ``rst_n`` falls so that the first ``clk`` edge of the reset meets the
       ``tck`` edge of Capture-DR of ``BIST_STATUS``. The core reset cleared
       the status flags with ``BUSY`` low, so each bit could be taken old or
       new, and 0x01, a pass, could be read for a failing memory.
     - high
     - The BIST status is kept through a core reset and cleared by
       ``trst_n`` (a fourth reset synchronizer, into ``clk``) unless a run
       is on, so it changes only while ``BUSY`` is high or the TAP is held
       in reset (commit 65fbf6d).
     - Bench ``bist`` run: the status read during and after a core reset
       keeps 0x73, and reads zero after ``trst_n``; all three reads fail on
       the RTL before the change. Pass.
