# GLOBAL ROUTING LAYERS
# The global router blocks a macro's obstructions on the layer above them
# too when that layer is the top routing layer. With M7 on top it saw M7 as
# blocked over every tile, where the top's north-south nets must run, and
# pushed them onto M3 and M5 over the tiles. M8 is therefore named as the
# top layer with no capacity at all, which keeps every signal off it and
# leaves M7 open over the tiles.
set_routing_layers -signal M2-M8 -clock M4-M7
# The spine carries every east-west net of the top, and with 25% of its
# tracks held back the overflow after five iterations was 13,913; with 15%
# it was 10,674.
set ::top_grt_adjustment 0.15
set_global_routing_layer_adjustment M2-M7 $::top_grt_adjustment
# The tiles own M1 to M6, so the horizontal layers matter only in the spine
# and the pockets. Round 12b held back nothing on M4 and M6 and 5% on M2:
# the global route then fitted the nets (3 overflow against round 11's 800),
# but the detailed router could not lay them out (9,053 violations after
# five passes against round 5's 1,674), at the weight SRAM's M4 pins in P1
# and in the spine's stage B fields, where the held-back tracks had stood
# for room it needs (runs/top_route_04.rst). The cut layers keep 15%.
# The spine cut reports (top_spine_cuts.tcl, check_spine_cuts.py) read their
# budgets from this line.
set ::top_grt_adjustments {M2 0.15 M4 0.15 M6 0.15}
dict for {layer adjustment} $::top_grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment M8 1.0

# CLOCK NETS
# With overflow left, the router takes the non-default rule off one clock
# net after each round of repair iterations and starts the round again
# (GRT-0273), so a round follows for every clock net with a rule. The rules
# are taken off before routing instead, and the clock nets keep the default
# width and spacing.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 1141 "top global route: non-default rules taken off $released nets"

