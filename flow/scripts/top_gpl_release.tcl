set block [ord::get_db_block]

# The tiles leave their group, so that the later steps see them by their
# OVERLAP shapes again.
set group [$block findGroup tile_l]
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group

# The blockages over the fences' stretches without rows go, since only the
# global placer needed them (top_gpl_l.tcl).
foreach blockage $::top_gpl_blockages {
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 994 "top global placement: [llength $::top_gpl_blockages] blockages removed"
