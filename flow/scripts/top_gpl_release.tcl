set block [ord::get_db_block]

# The tiles leave their group, so that the later steps see them by their
# OVERLAP shapes again.
set group [$block findGroup tile_l]
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group

# The SRAMs leave their fences' groups again (top_gpl_l.tcl).
foreach inst $::top_gpl_srams {
  [$inst getGroup] removeInst $inst
}
utl::info FLW 994 "top global placement: [llength $::top_gpl_srams] SRAMs left their fences"
