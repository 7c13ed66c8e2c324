# FILL CELLS
# The flow's own step ends with check_placement, which stops on the tiles'
# bounding boxes (top_place_check.tcl), so the top places its filler cells
# in a step of its own. The keep-out under the spine's stacked straps is
# taken off first, so that the fillers close every row's n-well there
# (flow/scripts/top_stack_release.tcl).
utl::set_metrics_stage "fillcell__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] top_place_check.tcl]
source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl
source $::env(ADT_ROOT)/flow/scripts/top_stack_release.tcl
top_stack_keepout_release

set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
top_check_placement "top fill"
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
