# BUFFER ECO ON THE ROUTED TOP
# Slew, capacitance and hold misses that a threshold swap cannot mend (long
# broadcast wires over the slew limit; hold paths whose cells are already
# of the slowest flavour), and the worst setup endpoint, are repaired on the
# routed database by sizing and buffering, and only the nets that the
# repair touched are routed again.
# The threshold ECO (flow/scripts/top_eco_vt.tcl) follows on the result.
#
# Timing uses parasitics that flow/scripts/top_eco_extract.tcl extracted
# from the routed wires in a session of its own: an extraction rewrites the
# wires of the database that it runs on, and a database routed or written
# after it is damaged (runs/top_route_08.rst). This session extracts
# nothing. Nets that the repair changes are estimated from their places,
# so the estimates are set to placement first and the extracted values
# read over them.
#
# The result is 5_4_eco_buffer.odb, which the extraction and the threshold
# ECO then take in place of 5_route.odb (TOP_ECO_DB).
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] top_place_check.tcl]
# The flow's constraints are read again, as after the tree.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
# Nets are renamed apart from cells, as in the extraction's session, so
# that the SPEF's names match (a SPEF names inner nodes NET:N).
source [file join [file dirname [info script]] top_final_names.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set eco_spef $::env(RESULTS_DIR)/5_4_eco_extract.spef
if {![file exists $eco_spef]} {
  utl::error FLW 1188 "top eco buffer: $eco_spef is missing"
}

# The global router skips every net that has wires (a global route of the
# routed database routed none), and an incremental global route under the
# repair stopped on round 17's database (GRT-0183, a heap underflow in its
# maze route). So the repair estimates the nets that it changes from
# placement, and the global route runs once, after the wires of the
# changed nets are taken off, for those nets alone.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}

proc eco_report {label} {
  puts "top eco buffer: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
}
eco_report "before the repair, with extracted parasitics"

# Each net's pins, and each cell's master and place, before the repair.
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [eco_snapshot] cells_before nets_before

remove_fillers
# Slew and capacitance first, with a margin that the router's detours use
# up, then the worst setup endpoint, then hold; the other setup misses are
# left to the threshold ECO that follows, which reads this result's own
# extraction.
set eco_slew_margin [expr {[info exists ::env(TOP_ECO_SLEW_MARGIN)] ? $::env(TOP_ECO_SLEW_MARGIN) : 10}]
set eco_hold_margin [expr {[info exists ::env(TOP_ECO_HOLD_MARGIN)] ? $::env(TOP_ECO_HOLD_MARGIN) : 0.008}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose
# Setup: the worst endpoint alone (-repair_tns 0). Sign-off's only setup
# miss on round 17m is rst_n to ev_ready in capture, a wire across the die
# (0.22 ns on its way) that a threshold swap cannot shorten and that the
# flow bounds 100 ps tighter than the modes; the report above names the
# flow view's worst endpoints.
repair_timing -setup -repair_tns 0 -skip_buffer_removal -max_buffer_percent 1 -verbose
eco_report "after the slew and setup repair"
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5 -verbose

# Only new and resized cells move: the others are locked around the
# legalization and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The repair places buffers along a wire's path, over the tiles and SRAMs
# too, where no row lies and the legalizer's search does not reach (round
# 15: four of 244 cells), so such cells are first put on the nearest row.
top_move_to_rows "top eco buffer"
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
top_check_placement "top eco buffer"

# The wires of every net whose pins changed, or whose cells were resized or
# moved, go, so that the router lays them again.
lassign [eco_snapshot] cells_after nets_after
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {![dict exists $cells_before $inst] || [dict get $cells_before $inst] ne [dict get $cells_after $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
# The nets of cells near a changed cell can be routed again too, those
# within TOP_ECO_NEAR um of it, in its own row and the rows above and
# below. The default is none: the pin that stopped the router on rounds
# 15 and 17 (DRT-1231) belonged to a flop that no new cell stood within
# 2 um of, so freeing neighbours (1,885 nets on round 17) did not answer
# it and only gave the router more to lay again; the retry below frees
# the nets of the pins that the router names.
set dbu [$block getDbUnitsPerMicron]
set near_um [expr {[info exists ::env(TOP_ECO_NEAR)] ? $::env(TOP_ECO_NEAR) : 0}]
set reach [expr {round($near_um * $dbu)}]
set changed_boxes {}
dict for {name now} $cells_after {
  if {$reach <= 0} {
    break
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}
# Cells by row, so that each changed cell looks only at nearby rows.
set row_step [expr {round(0.27 * $dbu)}]
set by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  dict lappend by_row [expr {[[$inst getBBox] yMin] / $row_step}] $inst
}
set neighbours 0
set near_nets {}
foreach bounds $changed_boxes {
  lassign $bounds x0 y0 x1 y1
  for {set row [expr {$y0 / $row_step - 1}]} {$row <= $y1 / $row_step} {incr row} {
    if {![dict exists $by_row $row]} {
      continue
    }
    foreach inst [dict get $by_row $row] {
      set box [$inst getBBox]
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set near_nets [$net getName] $net
        }
      }
    }
  }
}
dict for {name net} $near_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr neighbours
  }
}
utl::info FLW 1190 "top eco buffer: $neighbours more nets of neighbouring cells to route again"

set added 0
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} {
    incr added
  }
}
set resized 0
dict for {name was} $cells_before {
  if {[dict exists $cells_after $name] && [lindex $was 0] ne [lindex [dict get $cells_after $name] 0]} {
    incr resized
  }
}
utl::info FLW 1189 "top eco buffer: $added cells added, $resized resized, $touched nets to route again"
eco_report "after the repair, before routing (changed nets estimated from placement)"

# The global route of the nets without wires, with the global-route
# stage's layers and arguments.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
# The legalized repair, before the detailed route, for study (TOP_ECO_STOP).
if {[info exists ::env(TOP_ECO_STOP)] && $::env(TOP_ECO_STOP) eq "placed"} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_buffer_placed.odb
  utl::info FLW 1191 "top eco buffer: stopped before the detailed route, as TOP_ECO_STOP asks"
  exit
}
source $::env(PRE_DETAIL_ROUTE_TCL)
# The router can stop on a pin without access points (DRT-1231) on a net
# that nothing touched; the shared retry frees such nets and routes again.
source [file join [file dirname [info script]] top_drt_retry.tcl]
top_detailed_route_retry "top eco buffer" $::env(LOG_DIR)/5_4_eco_buffer.log \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_buffer_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_buffer_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
top_check_placement "top eco buffer fill"
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_buffer.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_buffer.sdc
