# FILL CELLS
# The flow's own step ends with check_placement, which stops on the tiles'
# bounding boxes (top_place_check.tcl), so the top places its filler cells
# in a step of its own. It takes the routed database of the continued
# detailed route (top_drt_more.tcl).
utl::set_metrics_stage "fillcell__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_more.odb 5_1_grt.sdc
source [file join [file dirname [info script]] top_place_check.tcl]

set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
top_check_placement "top fill"
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
