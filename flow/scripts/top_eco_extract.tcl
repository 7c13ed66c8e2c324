# PARASITICS FOR THE TIMING ECO
# Extracts the routed top's wires into a SPEF for the threshold ECO
# (flow/scripts/top_eco_vt.tcl), in a session of its own that writes no
# database: the extraction rewrites the nets' wires in the database it
# runs on (round 15's routed top: 4,606,711 words of wire encoding before,
# 1,960,441 after), and a database written after it failed sign-off's
# routing check with thousands of shorts, spacing and rectangle-only
# markers in the spine (runs/top_route_08.rst).
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# Nets are renamed apart from cells as the ECO and the final step do, so
# that the SPEF's names are the ECO's (a SPEF names inner nodes NET:N).
source [file join [file dirname [info script]] top_final_names.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_vt.spef
utl::info FLW 1184 "top eco: parasitics written to 5_4_eco_vt.spef; no database written"
