# TIMING ECO ON THE ROUTED TOP
# The last setup and hold misses are repaired on the routed database with
# parasitics extracted from its wires, one corner each, and only the nets
# that the repair touched are routed again. The result takes the place of
# the flow's density fill step (6_1_fill), which has nothing to do on this
# platform, so that the flow's final report and GDS follow from it.
# Tried as far as the detailed route on rounds 12b, 13 and 14: on round
# 14's database the router's first pass counted 1,772,188 violations after
# 30 minutes and was stopped (runs/top_route_07.rst). The steps from the
# detailed route on have not run to their end on any database. The
# extraction below runs in this session, and an extraction rewrites the
# wires of the database that it runs on (flow/scripts/top_eco_extract.tcl);
# that is the likely cause of the router's count, not confirmed by a run.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] top_place_check.tcl]
# A global route of the whole routed database, with the global-route
# stage's layers (see the repair below). The stage's own guides, read back
# instead, held nets that its repair had changed since: the repair stopped
# on them (RSZ-0074, round 12b).
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
# A SPEF names a net's inner nodes NET:N, which the reader takes for pin N
# of an instance when a cell has the net's name (STA-1652 on the clock
# tree's nets), so nets are renamed apart from cells before any extraction,
# as the final step does.
source [file join [file dirname [info script]] top_final_names.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics from the routed wires, read for each corner on its own: read
# once, the fast corner's hold came out several ps off. The platform has one
# set of extraction rules, defined once for both extractions. The repair
# estimates the nets that it changes from the global route, so the
# estimates are set to the global route first and the extracted values
# read over them; with extracted values alone, the repair built its trees
# from global routes that it no longer kept up to date (RSZ-0074, or a
# crash with no global route at all, round 12b).
define_process_corner -ext_model_index 0 X
proc eco_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  puts "top eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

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

eco_parasitics 5_4_eco_before
eco_report "before the repair, with extracted parasitics"

lassign [eco_snapshot] cells_before nets_before
remove_fillers
# The repair builds the trees of the nets that it changes from global
# routes, and a routed database keeps none, so the whole design was routed
# globally above (M8 as a top layer without capacity, so that M7 stays open
# over the tiles), and the router follows the repair incrementally. Every
# call of global_route sets the router's options afresh, so each names the
# flow's arguments, with the overflow allowed. The repair is bounded as
# after global route: the worst path settles within about a hundred
# iterations, and later ones only trade other endpoints' slack.
global_route -start_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

# Slew and capacitance go first, as at global route: round 14's routed
# wires left 119 pins over the slew limit at SS (0.676 ns on a column 1
# broadcast register, against 0.32 ns), which its global route had met.
repair_design_helper
repair_timing_helper -max_iterations 300

set_placement_padding -global -left 0 -right 0
top_move_to_rows "top eco"
detailed_placement
top_check_placement "top eco"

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
set added 0
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} {
    incr added
  }
}
utl::info FLW 1145 "top eco: $added cells added, $touched nets to route again"

global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
source $::env(PRE_DETAIL_ROUTE_TCL)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
top_check_placement "top eco fill"
global_connect

eco_parasitics 5_4_eco_after
eco_report "after the repair, with extracted parasitics"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
