read_db $::env(TOP_RESULTS)/3_4_place_resized.odb
source $::env(ADT_ROOT)/flow/scripts/top_scan_stitch.tcl
write_db $::env(TOP_RESULTS)/3_4_place_stitched.odb
