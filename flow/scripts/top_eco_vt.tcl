# TIMING ECO BY THRESHOLD SWAP ON THE ROUTED TOP
# The last setup and hold misses are repaired on the routed database by
# swapping cells between the kit's three threshold flavours (R, L, SL),
# which share each cell's footprint, pins and routing shapes: no cell moves
# and no wire changes, so nothing is routed again and the router's result
# stands as it is. Timing uses parasitics extracted from the routed wires,
# read for each corner on its own; a swap changes only the pin
# capacitances, which the timer takes from the Liberty.
#
# Setup: each cell on a failing path goes one flavour faster, round by
# round. Hold: each cell on a failing hold path goes one flavour slower.
# Either swap is taken back at once when it breaks the other check at the
# cell's output pin (below its own slack there before, or below the
# margin). The result takes the place of the flow's density fill step, as
# the other ECOs' do.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
# The database is the routed top, or the buffer ECO's result (TOP_ECO_DB).
set eco_db [expr {[info exists ::env(TOP_ECO_DB)] ? $::env(TOP_ECO_DB) : "5_route"}]
load_design $eco_db.odb $eco_db.sdc
# The flow's constraints are read again, as after the tree, so that the
# swaps answer the constraints as committed (the port budgets count from
# the built tree's mean arrival).
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
# Nets are renamed apart from cells, as in the extraction's session and
# the final step (a SPEF names inner nodes NET:N).
source [file join [file dirname [info script]] top_final_names.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The parasitics come from flow/scripts/top_eco_extract.tcl, run before
# this script in a session of its own: an extraction rewrites the wires of
# the database that it runs on, which must not be written after it.
set eco_spef $::env(RESULTS_DIR)/5_4_eco_vt.spef
if {![file exists $eco_spef]} {
  utl::error FLW 1185 "top eco vt: $eco_spef is missing"
}

# The swaps change no wire: the wires' encoding is summed before and after,
# and the script stops if it differs.
proc eco_wire_words {} {
  set words 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr words [$wire length]
    }
  }
  return $words
}
set eco_words [eco_wire_words]

# A swap leaves the nets on the swapped cell's pins without their read
# parasitics in the timer (on round 14's database, the worst setup slack
# read -1307.9 ps after one round, and -132.3 ps with the same cells and
# wires loaded afresh), so the extracted values are read again after
# every batch of swaps; the wires do not change.
proc eco_parasitics {} {
  global eco_spef
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
  }
}
eco_parasitics

# Setup is judged with a small margin, hold with one, so that sign-off's
# own extraction of the same wires keeps the result.
set eco_setup_margin 0.005
set eco_hold_margin 0.002
set eco_rounds 6
set eco_paths 5000

proc eco_report {label} {
  puts "top eco vt: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# The kit names a cell's flavour in its last suffix.
set eco_flavours {R L SL}
proc eco_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# The name of the next flavour up (faster) or down (slower), or "" where
# there is none, or where it is barred or missing.
proc eco_next {master step} {
  global eco_flavours
  set flavour [eco_flavour $master]
  if {$flavour eq ""} {
    return ""
  }
  set index [expr {[lsearch $eco_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $eco_flavours]} {
    return ""
  }
  regsub {_(R|L|SL)$} $master _[lindex $eco_flavours $index] name
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  set cells [get_lib_cells -quiet $name]
  if {[llength $cells] == 0} {
    return ""
  }
  foreach cell $cells {
    if {[get_property $cell dont_use]} {
      return ""
    }
  }
  return $name
}

# The cells that drive the pins of a path: standard cells of the top only
# (not the tiles or the SRAMs), and not the clock tree's, the latches or
# the clock-gating cells.
proc eco_path_cells {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[eco_flavour $master] eq ""} {
      continue
    }
    # The lockup latches keep the specification's DLLx1_ASAP7_75t_R, and the
    # clock-gating cells their tree's timing.
    if {[regexp {^(DLL|DHL|ICG)} $master]} {
      continue
    }
    set name [get_full_name $cell]
    if {[string match -nocase *clkbuf* $name] || [string match -nocase *clkload* $name]} {
      continue
    }
    lappend names $name
  }
  return $names
}

proc eco_output_slack {name which} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin $which]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One round: every cell on the failing paths of one check takes one step;
# a step that breaks the other check at the cell is taken back.
proc eco_round {check} {
  global eco_setup_margin eco_hold_margin eco_paths
  if {$check eq "setup"} {
    set paths [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
      -group_path_count $eco_paths -endpoint_path_count 1 -unique_paths_to_endpoint]
    set step 1
    set guard slack_min
    set floor $eco_hold_margin
  } else {
    set paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
      -group_path_count $eco_paths -endpoint_path_count 1 -unique_paths_to_endpoint]
    set step -1
    set guard slack_max
    set floor $eco_setup_margin
  }
  set cells {}
  foreach path_end $paths {
    foreach name [eco_path_cells $path_end] {
      dict set cells $name 1
    }
  }
  set swapped {}
  foreach name [dict keys $cells] {
    set master [get_property [get_cells $name] ref_name]
    set next [eco_next $master $step]
    if {$next eq ""} {
      continue
    }
    lappend swapped [list $name $master $next [eco_output_slack $name $guard]]
  }
  foreach swap $swapped {
    lassign $swap name master next
    replace_cell [get_cells $name] $next
  }
  eco_parasitics
  set kept 0
  set back 0
  foreach swap $swapped {
    lassign $swap name master next before
    set after [eco_output_slack $name $guard]
    if {$after < $floor && $after < $before} {
      replace_cell [get_cells $name] $master
      incr back
    } else {
      incr kept
    }
  }
  if {$back} {
    eco_parasitics
  }
  utl::info FLW 1177 "top eco vt: $check, [llength $paths] paths, [dict size $cells] cells, $kept swapped, $back taken back"
  return $kept
}

eco_report "before the swaps, with extracted parasitics"
foreach check {setup hold} {
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[eco_round $check] == 0} {
      break
    }
  }
  eco_report "after the $check swaps"
}

set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set flavour [eco_flavour $master]
  if {$flavour ne "" && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    dict incr counts $flavour
  }
}
utl::info FLW 1178 "top eco vt: standard cells by flavour (no fillers, taps or decaps): R [dict get $counts R], L [dict get $counts L], SL [dict get $counts SL]"

set words [eco_wire_words]
if {$words != $eco_words} {
  utl::error FLW 1186 "top eco vt: the wires' encoding changed from $eco_words to $words words"
}
utl::info FLW 1187 "top eco vt: wires unchanged ($words words of encoding)"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
