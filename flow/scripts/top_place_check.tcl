# PLACEMENT CHECK AT THE TOP
# check_placement's padding check scans a block's whole bounding box, so each
# L-shaped tile fails it for the cells in its notch, and the command then
# stops with an error. Every other check follows the OVERLAP shapes. The
# check is therefore run and its markers read: every marker must be a padding
# failure on a tile's own bounding box, and check_l_overlap.py stands in for
# the part that the padding check cannot judge. An error with no marker to
# explain it fails.
proc top_check_placement {step} {
  set block [ord::get_db_block]
  set failed [catch {check_placement -verbose} message]

  set tile_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "adt_tile"} {
      set box [$inst getBBox]
      lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set allowed 0
  set others 0
  set category [$block findMarkerCategory DPL]
  if {$category ne "NULL"} {
    foreach sub [$category getMarkerCategories] {
      foreach marker [$sub getMarkers] {
        set box [$marker getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$sub getName] eq "Padding_failures" && $rect in $tile_boxes} {
          incr allowed
        } else {
          incr others
          puts "  [$sub getName] at $rect"
        }
      }
    }
  }
  utl::info FLW 995 "$step: check_placement has $allowed padding failures on tiles and $others others"
  if {$others} {
    utl::error FLW 996 "$step: placement checks failed"
  }
  if {$failed && !$allowed} {
    utl::error FLW 1144 "$step: check_placement stopped with no marker: $message"
  }
}

# CELLS OFF THE ROWS
# Repair after global placement puts new buffers along their nets, and some
# land over a tile, where there is no row. The legalizer looks only 100 rows
# away, which is less than a tile's height, and fails (DPL-0036). Each cell
# that stands on no row is moved first to the nearest place on one.
proc top_move_to_rows {step} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set heights [lsort -integer [dict keys $rows]]
  set moved 0
  set moved_sum 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set index [lsearch -integer -sorted -bisect $heights $y]
    set on_row 0
    if {$index >= 0} {
      foreach segment [dict get $rows [lindex $heights $index]] {
        lassign $segment x0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y <= $y1} {
          set on_row 1
          break
        }
      }
    }
    if {$on_row} {
      continue
    }
    set best {}
    set best_distance {}
    foreach height $heights {
      foreach segment [dict get $rows $height] {
        lassign $segment x0 x1 y1
        set distance [expr {max($x0 - $x, $x - $x1, 0) + max($height - $y, $y - $y1, 0)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best [list $x0 $x1 $height]
          set best_distance $distance
        }
      }
    }
    lassign $best x0 x1 height
    set new_x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
    $inst setLocation $new_x $height
    incr moved
    incr moved_sum $best_distance
  }
  utl::info FLW 1146 [format "%s: %d cells stood on no row and were moved to the nearest one, %.1f um in all" \
    $step $moved [expr {double($moved_sum) / [$block getDbUnitsPerMicron]}]]
}
