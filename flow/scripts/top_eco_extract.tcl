# PARASITICS FOR THE TIMING ECO
# Extracts the routed top's wires into a SPEF for the threshold ECO
# (flow/scripts/top_eco_vt.tcl) or the buffer ECO (top_eco_buffer.tcl),
# in a session of its own that writes no database: the extraction
# rewrites the nets' wires in the database it runs on (round 15's routed top: 4,606,711 words of wire encoding before,
# 1,960,441 after), and a database written after it failed sign-off's
# routing check with thousands of shorts, spacing and rectangle-only
# markers in the spine (runs/top_route_08.rst).
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
# The database is the routed top, or the buffer ECO's result (TOP_ECO_DB),
# and the SPEF's name is the reader's (TOP_ECO_SPEF).
set eco_db [expr {[info exists ::env(TOP_ECO_DB)] ? $::env(TOP_ECO_DB) : "5_route"}]
set eco_spef_name [expr {[info exists ::env(TOP_ECO_SPEF)] ? $::env(TOP_ECO_SPEF) : "5_4_eco_vt.spef"}]
load_design $eco_db.odb $eco_db.sdc
# Nets are renamed apart from cells as the ECO and the final step do, so
# that the SPEF's names are the ECO's (a SPEF names inner nodes NET:N).
source [file join [file dirname [info script]] top_final_names.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$eco_spef_name
utl::info FLW 1184 "top eco: parasitics of $eco_db written to $eco_spef_name; no database written"
