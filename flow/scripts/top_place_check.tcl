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
