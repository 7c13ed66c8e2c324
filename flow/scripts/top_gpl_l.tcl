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

# SRAMS
# For the cells of a fence, the global placer counts as taken only the fixed
# cells of the fence's own group, and every site of the region's box as
# free. In round 12 it therefore spread P1's cells over the weight SRAM; the
# legalizer found no site there and placed the whole group again from the
# region's corners, which left 85 to 91% of the sites taken at both ends of
# the SRAM's pin edge and 4,680 of the detailed router's 7,595 violations
# there. Each SRAM joins the group of the fence that holds it for global
# placement alone, and top_gpl_release.tcl takes it out again. Placement
# blockages would not serve: the placer counts every blockage against every
# fence's free area.
set ::top_gpl_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "adt_tile"} {
    continue
  }
  set box [$inst getBBox]
  set fence NULL
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach bound [$region getBoundaries] {
      if {[$bound xMin] <= [$box xMin] && [$bound yMin] <= [$box yMin] &&
          [$bound xMax] >= [$box xMax] && [$bound yMax] >= [$box yMax]} {
        set fence $group
      }
    }
  }
  if {$fence eq "NULL"} {
    utl::error FLW 992 "top global placement: [$inst getName] lies in no fence"
  }
  $fence addInst $inst
  lappend ::top_gpl_srams $inst
  utl::info FLW 993 "top global placement: [$inst getName] joins fence [$fence getName]"
}
