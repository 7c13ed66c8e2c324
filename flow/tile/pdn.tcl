# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# The top reaches the tile from its M7 straps, so the M6 straps are the tile's
# supply pins. The notch's obstructions cut every strap and rail at its edge.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Cell rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# A VDD and VSS pair every 5.4 um (20 rows) on M5 and M6 feeds each rail at
# least every 5.4 um along its length.
# The M5 pairs are offset so that one stands at x = 57.3 to 57.7 um, just
# inside the first site east of the notch (57.186 um): with an offset of 0.3
# the pair at 55.3 um fell into the notch, so the rows beside it were fed
# from 60.7 um only, and the re-pinned tile's clock buffers at the notch
# corner, (57.7, 30.5), dropped 0.419% (VDD) and 0.442% (VSS) against the
# limit of 0.4%. The ends are then 2.2 um (west) and 1.1 um (east) from the
# core's edges, against 0.2 and 3.2 um before.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
