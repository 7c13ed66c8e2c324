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
#
# A cell of a fence moves to the nearest place on a row inside its region.
# Global placement leaves some fenced cells where their region has no row:
# over an SRAM and in its halo, or in a tile's halo at a notch's edge (in
# round 13, 469 cells of P1's 2,063, most of them repeaters over the weight
# SRAM). The legalizer places a fence's cells one by one, and once one finds
# no site it places the whole fence again from the corners of its region,
# which in rounds 12 and 13 packed P1's cells at both ends of the weight
# SRAM's pin edge.
#
# A cell stands on a row when the row nearest its lower edge spans it.
# With fenced_only, cells of no fence stay where they are: while the fences
# hold, the nearest row may lie in another fence's region, where such a
# cell may not stand (round 15's first legalization failed on 21 glue cells
# moved so), and the legalizer finds them a place itself.
proc top_move_to_rows {step {fenced_only 0}} {
  set block [ord::get_db_block]
  set rows_at {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
  }
  set core_y [[$block getCoreArea] yMin]
  set moved 0
  set moved_sum 0
  set moved_max 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set slot [expr {round(double([$box yMin] - $core_y) / $row_height)}]
    set y [expr {$core_y + $slot * $row_height}]
    set on_row 0
    if {[dict exists $rows_at $y]} {
      foreach span [dict get $rows_at $y] {
        lassign $span x0 x1
        if {$x0 <= [$box xMin] && $x1 >= [$box xMax]} {
          set on_row 1
          break
        }
      }
    }
    if {$on_row} {
      continue
    }
    # The rows open to the cell: all of them, or its fence's region's.
    set region {}
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set boundary [lindex [[$group getRegion] getBoundaries] 0]
      set region [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    } elseif {$fenced_only} {
      continue
    }
    set width [$box getDX]
    set best {}
    dict for {row_y spans} $rows_at {
      if {$region ne {} && ($row_y < [lindex $region 1] || $row_y + $row_height > [lindex $region 3])} {
        continue
      }
      foreach span $spans {
        lassign $span x0 x1
        if {$region ne {}} {
          set x0 [expr {max($x0, [lindex $region 0])}]
          set x1 [expr {min($x1, [lindex $region 2])}]
        }
        set x1 [expr {$x1 - $width}]
        if {$x1 < $x0} {
          continue
        }
        set x [expr {min(max([$box xMin], $x0), $x1)}]
        set distance [expr {abs($x - [$box xMin]) + abs($row_y - [$box yMin])}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $x $row_y]
        }
      }
    }
    if {$best eq {}} {
      utl::error FLW 1159 "$step: no row open to [$inst getName]"
    }
    lassign $best distance x row_y
    $inst setLocation $x $row_y
    incr moved
    incr moved_sum $distance
    set moved_max [expr {max($moved_max, $distance)}]
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 1146 [format "%s: %d cells stood on no row and were moved to the nearest one, %.1f um in all, at most %.1f um" \
    $step $moved [expr {double($moved_sum) / $dbu}] [expr {double($moved_max) / $dbu}]]
}
