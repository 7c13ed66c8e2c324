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

proc top_read_route_blocks {file} {
  set routes [dict create]
  set stream [open $file]
  set name ""
  while {[gets $stream line] >= 0} {
    if {$line eq "(" || $line eq ""} {
      continue
    } elseif {$line eq ")"} {
      set name ""
    } elseif {$name eq "" && [llength $line] == 1} {
      set name $line
      dict set routes $name {}
    } elseif {$name ne "" && [llength $line] == 6} {
      dict lappend routes $name $line
    } else {
      utl::error FLW 1193 "top global route: unreadable line in $file: $line"
    }
  }
  close $stream
  return $routes
}

# A route's pin stacks are its segments that touch M1, where every pin of
# the trunk's buffers lies, with each segment's ends in order.
proc top_route_pins {segments} {
  set pins {}
  foreach segment $segments {
    if {[lindex $segment 2] eq "M1" || [lindex $segment 5] eq "M1"} {
      lappend pins [lsort [list [lrange $segment 0 2] [lrange $segment 3 5]]]
    }
  }
  return [lsort $pins]
}

proc top_splice_trunk {} {
  set trunk_file $::env(RESULTS_DIR)/5_1_grt_trunk.segs
  set all_file $::env(RESULTS_DIR)/5_1_grt_all.segs
  set merged_file $::env(RESULTS_DIR)/5_1_grt_merged.segs
  set trunk [top_read_route_blocks $trunk_file]
  if {[dict size $trunk] != 4} {
    utl::error FLW 1194 "top global route: [dict size $trunk] trunk nets in $trunk_file, four expected"
  }
  write_global_route_segments $all_file
  set all [top_read_route_blocks $all_file]

  # A repair or legalization may have moved a trunk buffer since the trunk
  # was routed alone (round 22: clk_trunk by 2.9 um), and then that net
  # keeps the full route's route.
  set replaced {}
  dict for {name segments} $trunk {
    if {![dict exists $all $name]} {
      utl::error FLW 1197 "top global route: trunk net $name has no route"
    }
    if {[top_route_pins $segments] eq [top_route_pins [dict get $all $name]]} {
      dict set all $name $segments
      lappend replaced $name
    } else {
      utl::info FLW 1198 "top global route: a pin of $name moved since the trunk's own route, so it keeps the full route's"
    }
  }
  set stream [open $merged_file w]
  dict for {name segments} $all {
    puts $stream $name
    puts $stream "("
    foreach segment $segments {
      puts $stream $segment
    }
    puts $stream ")"
  }
  close $stream
  read_global_route_segments $merged_file
  utl::info FLW 1196 "top global route: routes of [join [lsort $replaced] {, }] taken from the trunk's own route"
}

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
# Only setup is repaired here. Until the trunk's own routes are put in at
# the end of this step, the west half of the spine's tree reads about 50 ps
# late at FF (round 22: hold -59 ps on 766 endpoints, -11 ps once the trunk
# is straight), and hold buffers against that skew would cost setup once it
# is gone. The tree step has repaired hold, and the ECO repairs it again on
# the routed top.
estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations 300
global_route -start_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
top_move_to_rows "top global route, after repair_timing"
detailed_placement
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
top_keep_congestion post_repair_timing
top_check_placement "top global route"

# CLOCK TRUNK
# The trunk's nets take the routes that they got when routed alone
# (top_grt_trunk.tcl), in place of the detours that the congestion
# iterations give them among the other nets. The router reads routes for
# every net from one file, so the routes are written out, the trunk's
# blocks replaced, and the whole read back. After that read the router's
# own state no longer matches its routes, and a repair that routes new
# nets stops (GRT-0183, round 22), so this comes after the repairs, and
# an incremental route with no changed net only stores the guides.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
top_splice_trunk
global_route -start_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
puts "top global route: after repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_paths_after_repair.rpt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
