# RELEASE OF THE KEEP-OUT UNDER THE SPINE'S STACKS
# The keep-out itself is flow/scripts/top_stack_keepout.tcl, an input of
# global placement; this step's proc stands apart so that the fill stage
# alone depends on it.
#
# top_stack_keepout_release takes the keep-out's blockages off again before
# the filler cells are placed, and returns their number. Filler cells do not
# enter a hard blockage, so each blocked row piece left a gap in the row's
# n-well, and sign-off's well check found 261 n-wells in the spine without a
# tap (round 19). Every hard placement blockage in the spine's band is the
# keep-out's; one elsewhere stops the step.
proc top_stack_keepout_release {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spine_bottom [expr {round($::top::spine_bottom * $dbu)}]
  set spine_top [expr {round($::top::spine_top * $dbu)}]
  set released 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
      utl::error FLW 1200 "stack keep-out release: a hard blockage at\
        ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) um lies outside the spine"
    }
    odb::dbBlockage_destroy $blockage
    incr released
  }
  utl::info FLW 1201 "stack keep-out release: $released placement blockages taken off before the filler cells"
  return $released
}
