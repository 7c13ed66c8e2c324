# DETAILED ROUTE, CONTINUED
# The flow's detailed route stops after eight iterations (route.mk), with
# the count still falling: round 19 went from 953 to 727, 710 and 611
# violations in its last four. This step loads the routed database and
# runs the detailed router again. Nets that are routed keep their wires:
# the router reads them as its initial routing and, in its first three
# iterations, routes only nets without wires (its incremental mode). From
# the fourth iteration on it rips up and reroutes around the violations
# that are left, as in the first run's later iterations, until none is
# left or TOP_DRT_MORE_ITER iterations have run.
utl::set_metrics_stage "detailedroute_more__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(ADT_ROOT)/flow/scripts/top_drt_layers.tcl
if { ![grt::have_routes] } {
  error "top detailed route, continued: the routed database has no global route guides"
}

set_propagated_clock [all_clocks]

# On round 17's database the router stopped eight minutes into its first
# iteration (DRT-1231) on the scan enable pin of a flop in the event port
# whose net was routed, as the buffer ECO's route did on round 15; the
# shared retry frees the nets of such pins and routes again.
# With no iterations the routed database passes on unchanged.
source [file join [file dirname [info script]] top_drt_retry.tcl]
if {$::env(TOP_DRT_MORE_ITER) > 0} {
  top_detailed_route_retry "top detailed route, continued" $::env(LOG_DIR)/5_2_route_more.log \
    -output_drc $::env(REPORTS_DIR)/5_2_route_more_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_more.log \
    -droute_end_iter $::env(TOP_DRT_MORE_ITER) -verbose 1 -drc_report_iter_step 4
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_more_antennas.log
if { ![design_is_routed] } {
  error "top detailed route, continued: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route_more.odb
