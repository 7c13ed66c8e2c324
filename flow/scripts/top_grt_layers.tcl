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
# and the pockets. With 15% held back on each, round 11 overflowed 674 times
# after the first route (M2 281, M4 152, M6 226), at the columns' pin fields
# in the spine. Round 12, with nothing held back on M4 and M6, overflowed 26
# times (M2 none, M6 24): the through traffic moved up and left M2's reserve
# for the cells' pins. Round 12b held back only 5% on M2 as well (3
# overflow), and its detailed route left 2,743 violations in the spine's
# stage B fields, on M2 to M4 around the cells' pins; its 4,680 at the
# weight SRAM came from the placement (top_gpl_l.tcl). M2 keeps its 15%,
# M4 and M6 keep none (runs/top_route_04.rst, runs/top_route_05.rst).
set ::top_grt_adjustments {M2 0.15 M4 0 M6 0}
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

