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
# whose net was routed, as the buffer ECO's route did on round 15
# (top_eco_buffer.tcl). The pins that the router names so have their nets'
# wires taken off, and the route starts again, four tries at most. The
# router writes the database only at its end, so a stopped try leaves the
# wires as they were. The flow's run target copies this session's output
# into the stage's log, which is where the pins are read.
set block [ord::get_db_block]
set more_log $::env(LOG_DIR)/5_2_route_more.log
if {![file exists $more_log]} {
  utl::error FLW 1210 "top detailed route, continued: no log at $more_log to read stopped pins from"
}
set more_freed {}
for {set try 1} {1} {incr try} {
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_more_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_more.log \
      -droute_end_iter $::env(TOP_DRT_MORE_ITER) -verbose 1 -drc_report_iter_step 4
  } message]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* $message] || $try >= 4} {
    utl::error FLW 1211 "top detailed route, continued: the router stopped ($message) on try $try"
  }
  set handle [open $more_log]
  set text [read $handle]
  close $handle
  set freed 0
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 1212 "top detailed route, continued: the router named $pin, which is not in the design"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [lsearch -exact $more_freed [$net getName]] < 0} {
      odb::dbWire_destroy [$net getWire]
      lappend more_freed [$net getName]
      incr freed
    }
  }
  if {$freed == 0} {
    utl::error FLW 1213 "top detailed route, continued: the router stopped on pins without access points, and no wire is left to take off"
  }
  utl::warn FLW 1214 "top detailed route, continued: try $try stopped on a pin without access points; $freed more nets to route again ([join $more_freed {, }])"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_more_antennas.log
if { ![design_is_routed] } {
  error "top detailed route, continued: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route_more.odb
