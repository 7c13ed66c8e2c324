# GLOBAL AND DETAILED ROUTE
# The spine carries every east-west net of the top. With the clock nets'
# non-default rules taken off (top_grt_layers.tcl), ten repair iterations
# left an overflow of 776, where they left about 11,500 with the rules on,
# and fifteen left 251 (thirty left 515). The router keeps what overflow is
# left after fifteen iterations, and the detailed router stops after eight,
# so that the first full pass reaches a GDS and sign-off counts what is
# left. The step is our own (top_grt.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(ADT_ROOT)/flow/scripts/top_grt_layers.tcl
#
# The router assigns layers lowest first, and on M2 a wire has about four
# times the resistance of one on M6. In round 6 the worst setup path with
# global-route parasitics (-1007 ps at SS) ran four spine-long nets of
# 250 to 360 ps each, mostly on M2. With the resistance-aware mode for the
# 10% most critical nets, the same database routed to -453 ps setup and
# -59 ps hold, with an overflow of 420 against 442. Clock nets of the spine
# still go round the congestion (in round 5 one ran along the die's south
# margin), which the hold repair after the tree does not see, so the
# trunk's own nets are routed alone first (top_grt_trunk.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose \
                           -critical_nets_percentage 10 -resistance_aware
export PRE_DETAIL_ROUTE_TCL = $(ADT_ROOT)/flow/scripts/top_drt_layers.tcl
export DETAILED_ROUTE_END_ITERATION = 8

# GDS
# The flow's merge reads a block's GDS into the top's layout by cell name,
# and the tile's generated vias share their names with the top's: round 5's
# merge added each to the other, and sign-off found the tile not drawn as in
# its own GDS. The merge therefore leaves the tile empty, as it does the
# SRAMs, which are abstracts without a layout, and the final step copies the
# tile's GDS in as new cells (flow/scripts/top_gds_tile.py).
export GDS_ALLOW_EMPTY = fakeram.*|adt_tile

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(ADT_ROOT)/flow/scripts/top_set_rc.tcl
