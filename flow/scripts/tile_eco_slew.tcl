# SLEW ECO ON THE ROUTED TILE
# The tile's repair meets the slew limit on estimated wires, and the routed
# wires of a few wide nets then break it: round 15's tile had 15 pins over
# the limit at FF (0.3249 ns against 0.32), all on one requantizer select
# net of fanout 98, and a slew margin in the repair (round 16) left 21. This
# step reads parasitics extracted from the routed wires, and splits each net
# that drives a pin over the limit: its loads, in order along x, go in
# groups of at most eco_group pins (below) to buffers placed at each
# group's centre, and the net's old driver drives the buffers. Only the split nets
# lose their wires; the router lays them again within guides from an
# incremental global route, and the rest of the routing stays.
#
# NOT CALLED BY THE FLOW. Tried once by hand on round 15's routed tile
# (runs/top_route_08.rst): the split was made, and the router's first pass
# then counted 282,036 violations at 30% and was stopped. Its extraction
# (eco_extract) runs in the session that then routes, and an extraction
# rewrites the wires of the database it runs on (see
# flow/scripts/top_eco_extract.tcl), the likely cause; the next attempt
# takes its SPEF from a session of its own, as the top's ECO does.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set eco_group 24
set eco_buffer BUFx6f_ASAP7_75t_L
set eco_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
# The flow's bound on the router's passes (its default where unset).
set eco_iterations 64
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  set eco_iterations $::env(DETAILED_ROUTE_END_ITERATION)
}

define_process_corner -ext_model_index 0 X
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The pins over the slew limit, at any corner, from the timer's own report.
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

eco_extract $eco_spef
set pins [eco_slew_pins]
utl::info FLW 1179 "tile eco: [llength $pins] pins over the slew limit on the routed wires"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set nets {}
foreach name $pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  dict set nets [get_full_name $net] 1
}

global_route -start_incremental
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0
set added 0
foreach name [dict keys $nets] {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] ok x y
    lappend loads [list [get_full_name $pin] $x $y]
  }
  set loads [lsort -real -index 1 $loads]
  set count [llength $loads]
  set groups [expr {($count + $eco_group - 1) / $eco_group}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sx 0
    set sy 0
    set group_pins {}
    foreach load $group {
      lassign $load pin x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend group_pins $pin
    }
    set cx [expr {double($sx) / [llength $group] / $dbu}]
    set cy [expr {double($sy) / [llength $group] / $dbu}]
    insert_buffer -buffer_cell $eco_buffer -net $name -load_pins [get_pins $group_pins] -location [list $cx $cy] \
      -buffer_name eco_slew_${split}_$added
    incr added
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr split
  utl::info FLW 1180 "tile eco: net $name, $count loads, split into $groups groups"
}
utl::info FLW 1181 "tile eco: $split nets split, $added buffers added"

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement -verbose
# The nets of every cell that the legalizer moved lose their wires too.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 1183 "tile eco: $moved cells moved by the legalizer, their nets routed again"
global_route -end_incremental
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $eco_iterations -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
set pins [eco_slew_pins]
utl::info FLW 1182 "tile eco: [llength $pins] pins over the slew limit after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route_eco.sdc
