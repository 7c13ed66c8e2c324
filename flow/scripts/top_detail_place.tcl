set results $::env(TOP_RESULTS)
read_db $results/3_4_place_stitched.odb

# FENCES FILLED IN
# Port buffering and repair add cells after the fences were made, and these
# belong to no group. The legalizer never puts a cell of no group on a site
# of a region, whatever the region's type, and it looks only 500 sites and
# 100 rows away, so a buffer deep in a pocket has no site within reach
# (DPL-0036). Each such cell joins the fence of its module, by the rule of
# top_fences.tcl, and a cell of no fenced module joins the pocket it stands
# in.
set block [ord::get_db_block]
set table [odb::dbStringProperty_find $block top_fences]
if {$table eq "NULL"} {
  utl::error FLW 997 "top detail place: the database holds no fence table"
}
set fences {}
foreach entry [$table getValue] {
  lassign [split $entry :] name modules
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    utl::error FLW 999 "top detail place: fence $name has no group"
  }
  lappend fences $group [split $modules ,]
}

# REPEATERS
# The flow's repair after global placement buffers long nets with wire and
# slew buffers (wireN, load_slewN) along their routes, and these belong to no
# group either. In round 5 they joined the fence of their module like any
# other cell, so 387 of them were moved up to 327 um into a far pocket, and a
# 352 um net from P0 to P3 was left with all its repeaters at one end: -992 ps
# at SS with global-route parasitics. A repeater now stays where the repair
# put it. Inside a pocket it joins that pocket; outside every pocket, where a
# row lies under it (the spine and channels between the pockets), it stays
# with no group; over a tile it goes to the nearest row outside the pockets,
# or joins the nearest pocket if that is nearer.
proc rect_distance {x y rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
}
set region_rects {}
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  lappend region_rects $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_region 0
  foreach {group region} $region_rects {
    if {[rect_distance $x $y $region] == 0} {
      set in_region 1
      break
    }
  }
  if {!$in_region} {
    lappend free_rows $rect
  }
}
set repeaters_pocket 0
set repeaters_free 0
set repeaters_moved 0
set repeaters_moved_sum 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {![regexp {^(wire|load_slew)[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set target NULL
  set target_rect {}
  set target_distance {}
  foreach {group region} $region_rects {
    set distance [rect_distance $x $y $region]
    if {$target_distance eq {} || $distance < $target_distance} {
      lassign [list $group $region $distance] target target_rect target_distance
    }
  }
  if {$target_distance > 0} {
    foreach rect $free_rows {
      set distance [rect_distance $x $y $rect]
      if {$distance < $target_distance} {
        lassign [list NULL $rect $distance] target target_rect target_distance
      }
      if {$distance == 0} {
        break
      }
    }
  }
  if {$target_distance > 0} {
    lassign $target_rect x0 y0 x1 y1
    set nx [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
    set ny [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
    $inst setLocation $nx $ny
    incr repeaters_moved
    incr repeaters_moved_sum $target_distance
  }
  if {$target ne "NULL"} {
    $target addInst $inst
    if {$target_distance == 0} {
      incr repeaters_pocket
    }
  } elseif {$target_distance == 0} {
    incr repeaters_free
  }
}
utl::info FLW 1143 [format "top detail place: repeaters: %d join the pocket they stand in, %d stay outside the pockets, %d moved off a tile (%.1f um in all)" \
  $repeaters_pocket $repeaters_free $repeaters_moved [expr {double($repeaters_moved_sum) / [$block getDbUnitsPerMicron]}]]

# OTHER CELLS
set by_module 0
set by_place 0
set by_column 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[regexp {^(wire|load_slew)[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    continue
  }

  # Fence of the module
  set names {}
  set module [$inst getModule]
  while {$module ne "NULL"} {
    lappend names [lindex [split [$module getName] {$}] 0]
    set parent [$module getModInst]
    set module [expr {$parent eq "NULL" ? "NULL" : [$parent getParent]}]
  }
  set fence NULL
  foreach {group patterns} $fences {
    foreach pattern $patterns {
      if {[lsearch -glob $names $pattern] >= 0} {
        set fence $group
        break
      }
    }
    if {$fence ne "NULL"} {
      break
    }
  }
  if {$fence ne "NULL"} {
    $fence addInst $inst
    incr by_module
    continue
  }

  # Pocket under the cell's centre
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set nearest_distance {}
  foreach {group patterns} $fences {
    set region [lindex [[$group getRegion] getBoundaries] 0]
    if {$x <= [$region xMin] || $x >= [$region xMax]} {
      continue
    }
    set distance [expr {max([$region yMin] - $y, $y - [$region yMax], 0)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    continue
  }

  # Port buffers of the south pins can stand over a lower tile, below the
  # pocket, where the placer saw free space. Above or below a pocket there is
  # no site but the pocket's, so such a cell joins the pocket nearest in y.
  $nearest addInst $inst
  if {$nearest_distance == 0} {
    incr by_place
  } else {
    incr by_column
  }
}
utl::info FLW 998 "top detail place: $by_module cells join the fence of their module, $by_place the pocket they stand in, $by_column the pocket above or below them"

# Repair leaves some buffers of a fenced module outside its pocket. Once one
# cell of a group finds no site, the legalizer places the whole group again
# from the corners of its region, and that fails (DPL-0017). Each cell
# outside its region is therefore moved to the nearest place inside first.
set moved 0
set moved_sum 0
set moved_max 0
foreach group [$block getGroups] {
  set region [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], [$region xMin]), [$region xMax] - [$box getDX])}]
    set y [expr {min(max([$box yMin], [$region yMin]), [$region yMax] - [$box getDY])}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      $inst setLocation $x $y
      incr moved
      incr moved_sum $distance
      set moved_max [expr {max($moved_max, $distance)}]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 1000 [format "top detail place: %d fenced cells moved into their region, %.1f um in all, at most %.1f um" \
  $moved [expr {double($moved_sum) / $dbu}] [expr {double($moved_max) / $dbu}]]

# ONTO THE ROWS
# Fenced cells that global placement and repair left where their region has
# no row move first to the nearest place on a row inside it
# (top_place_check.tcl).
source [file join [file dirname [info script]] top_place_check.tcl]
top_move_to_rows "top detail place" 1

# LEGALIZATION
# The flow's own step stops on two tool limits with L-shaped macros:
# improve_placement builds its segments from the tiles' bounding boxes, and
# check_placement's padding check scans a block's whole bounding box, so each
# tile fails it for the cells in its notch. The legalizer and every other
# check follow the OVERLAP shapes, so the tiles' padding failures alone are
# allowed here, and check_l_overlap.py stands in for that part.
#
# Repair resizes stage B's output inverters where they stand, so a wider
# one can overlap its neighbour. Stage B is legalized with the rest and kept
# in place again afterwards.
set stage_b {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    lappend stage_b $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
foreach inst $stage_b {
  $inst setPlacementStatus FIRM
}

top_check_placement "top detail place"

# FENCES RELEASED
# The regions stay in the database as the record of each pocket's place.
# The groups go, because every later legalization would meet the same limit
# with the clock and repair buffers that land in the pockets.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}

write_db $results/3_5_place_dp.odb
file copy -force $results/3_5_place_dp.odb $results/3_place.odb
file copy -force $results/2_floorplan.sdc $results/3_place.sdc
