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

# MENDING BEFORE THE CONTINUATION
# The first route's violations gather where its own stacks crowd the
# spine: on round 22, 102 of the 317 lay within 3 um of the VSS strap over
# column 2's field at x = 338.3 um (21 of them naming VSS), and 97 beside
# the VDD strap at column 3's west end, x = 408.5 um, above the spy SRAM's
# corner (11 naming VDD). Those straps' spine stacks go, as the floorplan's
# do for the straps beside which round 14's violations lay
# (flow/scripts/top_spine_stacks.tcl); TOP_MEND_STACKS gives their
# tile-relative ranges. Unlike the floorplan's, a strap here need not cross
# the whole spine: column 3's starts at y = 74.76 um, inside it. Then every
# net that the first route's report names in a violation loses its wires,
# so that the continuation routes it again on its global-route guides,
# among wires that break no rule, and not around the violations as it left
# them. The supply nets keep theirs.
# On round 22 this ended with 1,896 violations after ten iterations, more
# than the 317 it started from (runs/top_route_15.rst), so the stage runs
# it only when TOP_DRT_MORE_ITER asks for iterations.

# Takes off the stacks (vias from M2 up to M7, and their landing shapes on
# M3 to M6) within the spine under each M7 strap whose centre lies in one
# of the ranges, {column x0 x1} each in tile-relative um, and returns the
# number of straps so cleared.
proc top_mend_stacks {stretches} {
  source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set spine_bottom [expr {round($::top::spine_bottom * $dbu)}]
  set spine_top [expr {round($::top::spine_top * $dbu)}]
  set low [[$tech findLayer M2] getRoutingLevel]
  set high [[$tech findLayer M7] getRoutingLevel]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "adt_tile"} {
      dict set columns [[$inst getBBox] xMin] 1
    }
  }
  set columns [lsort -integer [dict keys $columns]]
  if {[llength $columns] != 4} {
    utl::error FLW 1220 "top detailed route, continued: [llength $columns] tile columns, the plan has 4"
  }
  set ranges {}
  foreach stretch $stretches {
    lassign $stretch column x0 x1
    set origin [lindex $columns $column]
    lappend ranges [list [expr {$origin + round($x0 * $dbu)}] [expr {$origin + round($x1 * $dbu)}]]
  }
  set cleared 0
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach range $ranges {
          if {$centre >= [lindex $range 0] && $centre <= [lindex $range 1]} {
            lappend straps [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    set straps [lsort -unique $straps]
    incr cleared [llength $straps]
    set doomed {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $spine_bottom || $y > $spine_top} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          if {$level < $low || $level >= $high} {
            continue
          }
        } else {
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level <= $low || $level >= $high} {
            continue
          }
        }
        foreach strap $straps {
          lassign $strap x0 x1
          if {[$box xMin] >= $x0 - 10 && [$box xMax] <= $x1 + 10} {
            lappend doomed $box
            break
          }
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
    incr removed [llength $doomed]
  }
  utl::info FLW 1221 "top detailed route, continued: $cleared straps cleared of $removed vias and landing shapes in the spine"
  if {$cleared != [llength $stretches] || $removed == 0} {
    utl::error FLW 1222 "top detailed route, continued: [llength $stretches] ranges asked for, $cleared straps found"
  }
  return $cleared
}

proc top_drt_mend {} {
  set block [ord::get_db_block]
  if {[info exists ::env(TOP_MEND_STACKS)] && [string trim $::env(TOP_MEND_STACKS)] ne ""} {
    top_mend_stacks $::env(TOP_MEND_STACKS)
  }
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $report]} {
    utl::error FLW 1215 "top detailed route, continued: the first route's report $report is missing"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations [regexp -all {violation type:} $text]
  set names {}
  foreach {all srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach src [split [string trim $srcs]] {
      if {[string match net:* $src]} {
        # Names are as the database keeps them, escaped brackets and all.
        dict set names [string range $src 4 end] 1
      }
    }
  }
  if {$violations == 0} {
    utl::info FLW 1216 "top detailed route, continued: the first route left no violation"
    return
  }
  set freed 0
  foreach name [dict keys $names] {
    if {$name in {VDD VSS}} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1217 "top detailed route, continued: the report names net $name, which is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 1218 "top detailed route, continued: $violations violations in the first route's report; $freed of their nets to route again"
  if {$freed == 0} {
    utl::error FLW 1219 "top detailed route, continued: no net of the report's [dict size $names] has wires to take off"
  }
}

# On round 17's database the router stopped eight minutes into its first
# iteration (DRT-1231) on the scan enable pin of a flop in the event port
# whose net was routed, as the buffer ECO's route did on round 15; the
# shared retry frees the nets of such pins and routes again.
# With no iterations the routed database passes on unchanged.
source [file join [file dirname [info script]] top_drt_retry.tcl]
if {$::env(TOP_DRT_MORE_ITER) > 0} {
  top_drt_mend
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
