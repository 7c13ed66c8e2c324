# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis (PSM-0021). The resistances are those of the extraction rules, and
# M7's capacitance stands in, since only supply straps run there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

source [file join [file dirname [info script]] top_final_names.tcl]
