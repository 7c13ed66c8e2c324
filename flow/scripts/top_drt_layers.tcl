# DETAILED ROUTE LAYERS
# The global router names M8 as its top layer only to keep M7 open over the
# tiles (top_grt_layers.tcl), and the detailed router takes the same setting
# as its own top layer: in round 5 it laid 954 um of signal wire on M8, which
# carries only power. The detailed router stops at M7.
set_routing_layers -signal M2-M7 -clock M4-M7
utl::info FLW 1142 "top detailed route: signal layers M2 to M7"
