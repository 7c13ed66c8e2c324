source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl

# FENCES
# The pockets' modules are fenced here, once stage B has its places.
source $::env(ADT_ROOT)/flow/scripts/top_fences.tcl

# TILES
# The global placer fills a fixed macro's whole bounding box and ignores its
# OVERLAP shapes, so it would see the notches, and with them the pockets'
# fences, as full. For global placement alone the tiles join a group, which
# the placer leaves out. Nothing stands in for their L: hard blockages there
# are counted as fixed area inside every fence, which left each fence less
# than no room (GPL-0304). The cells left outside the fences are the column
# registers and the top's glue, which their nets keep in the spine, and the
# legalizer then keeps every cell off the L by its OVERLAP shapes.
set block [ord::get_db_block]
set group [odb::dbGroup_create $block tile_l]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "adt_tile"} {
    $group addInst $inst
  }
}
utl::info FLW 991 "top global placement: [llength [$group getInsts]] tiles set aside"

# SITES WITHOUT ROWS
# For the cells of a fence, the global placer takes every site inside the
# region's box as free and counts only the group's own fixed cells. In round
# 12 it therefore spread P1's cells over the weight SRAM, which has no rows;
# the legalizer found no site there and placed the whole group again from the
# region's corners, which left 85 to 91% of the sites taken at both ends of
# the SRAM's pin edge and 4,680 of the detailed router's 7,595 violations
# there. Each stretch of a region that has no row gets a placement blockage
# for global placement alone, and top_gpl_release.tcl removes them again.
set rows_at {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [$box dy]
}
if {$row_height == 0} {
  utl::error FLW 992 "top global placement: the database has no rows"
}
set core_y [[$block getCoreArea] yMin]
set ::top_gpl_blockages {}
set blocked_area 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rx0 ry0 rx1 ry1
    set open {}
    set y [expr {$core_y + (($ry0 - $core_y) / $row_height) * $row_height}]
    for {} {$y <= $ry1} {incr y $row_height} {
      # The stretches of this row slot inside the region that no row covers
      set gaps {}
      if {$y < $ry1} {
        set x $rx0
        set covered [expr {[dict exists $rows_at $y] ? [dict get $rows_at $y] : {}}]
        foreach span [lsort -integer -index 0 $covered] {
          lassign $span sx0 sx1
          if {$sx1 <= $x || $sx0 >= $rx1} {
            continue
          }
          if {$sx0 > $x} {
            lappend gaps [list $x $sx0]
          }
          set x [expr {max($x, $sx1)}]
        }
        if {$x < $rx1} {
          lappend gaps [list $x $rx1]
        }
      }
      # A gap that ends here becomes a blockage over every slot it spanned.
      foreach key [dict keys $open] {
        if {[lsearch -exact $gaps $key] < 0} {
          lassign $key gx0 gx1
          set by0 [expr {max([dict get $open $key], $ry0)}]
          set by1 [expr {min($y, $ry1)}]
          lappend ::top_gpl_blockages [odb::dbBlockage_create $block $gx0 $by0 $gx1 $by1]
          set blocked_area [expr {$blocked_area + double($gx1 - $gx0) * ($by1 - $by0)}]
          dict unset open $key
        }
      }
      foreach gap $gaps {
        if {![dict exists $open $gap]} {
          dict set open $gap $y
        }
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 993 [format "top global placement: %d blockages over %.0f um2 of the fences without rows" \
  [llength $::top_gpl_blockages] [expr {$blocked_area / $dbu / $dbu}]]
