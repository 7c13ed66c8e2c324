utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] top_place_check.tcl]

# GLOBAL ROUTE
# The flow's step follows its route with repairs whose incremental routes
# refuse any overflow (GRT-0116), because every call of global_route sets
# the router's options afresh and the flow names them only on the first. The
# top routes in a step of its own that names them on every call and keeps
# the overflow for the detailed router.
# The router writes its congestion report under the name given at the first
# route and writes it again at each incremental route's end (a name given
# there is not used), so each state is copied aside as it is reached. The
# report is removed before each route, so that a route after which the
# router wrote none leaves a note instead of the last state's copy.
proc top_keep_congestion {name} {
  set report $::env(REPORTS_DIR)/congestion.rpt
  set kept $::env(REPORTS_DIR)/congestion_$name.rpt
  if {[file exists $report]} {
    file copy -force $report $kept
  } else {
    set stream [open $kept w]
    puts $stream "the router wrote no congestion report after the $name route"
    close $stream
    utl::info FLW 1157 "top global route: no congestion report after the $name route"
  }
  file delete -force $report
}

file delete -force $::env(REPORTS_DIR)/congestion.rpt
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
top_keep_congestion first_route

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "top global route: before repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_paths_before_repair.rpt

# REPAIR WITH GLOBAL-ROUTE PARASITICS
# Placement estimates a wire at the layers' mean resistance, and the spine's
# long nets come out slower once they have layers. Design rules and timing
# are repaired again with the routed estimate, as the flow's own step does.
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left 0 -right 0
repair_design_helper
global_route -start_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
top_move_to_rows "top global route, after repair_design"
detailed_placement
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
top_keep_congestion post_repair_design

# The repair meets the worst path within about a hundred iterations; after
# that it only trades the total slack of the other endpoints, for over an
# hour at this size (round 7). Three hundred iterations bound it (-max_passes
# bounds each endpoint's passes, not the whole), and the routed top's ECO
# stage repairs again with extracted parasitics.
estimate_parasitics -global_routing
repair_timing_helper -max_iterations 300
global_route -start_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
top_move_to_rows "top global route, after repair_timing"
detailed_placement
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
top_keep_congestion post_repair_timing
top_check_placement "top global route"

estimate_parasitics -global_routing
puts "top global route: after repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_paths_after_repair.rpt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
