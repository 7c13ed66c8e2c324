# NO TIMING ECO
# With TOP_ECO=none (flow/top/top.mk) the routed database passes to the
# final report and GDS as it is. This serves a round whose detailed route
# left violations, on which the ECO's own detailed route would first spend
# about as long again as the route itself; the round's record says which
# way it went.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
utl::info FLW 1158 "top eco: none, the routed database passes on unchanged"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
