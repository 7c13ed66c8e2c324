# TILES SET ASIDE
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "adt_tile"} {
    lappend tiles $inst
  }
}

proc move_tiles {tiles dx} {
  foreach tile $tiles {
    $tile setPlacementStatus PLACED
    lassign [$tile getLocation] x y
    $tile setLocation [expr {$x + $dx}] $y
    $tile setPlacementStatus FIRM
  }
}

# pdngen sees a macro as its bounding box on every layer that the macro uses,
# so with the tiles in place it drops the rails of the notch rows and their
# vias. The core and SRAM grids are therefore built with the tiles moved far
# outside the die, and the tiles' own grid afterwards joins their M6 straps
# to the M7 straps already there. The flow runs that last pdngen.
set away [expr {10 * [[[ord::get_db_block] getDieArea] dx]}]
move_tiles $tiles $away

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the top's own rows. M7 straps run north and south
# over everything and join the tiles' M6 straps. M8 and M9 carry only power:
# 1.6 um straps, VSS and VDD alternating every 3.125 um, so that each rail
# has a strap every 6.25 um, eight to each bump pitch, and a VSS and a VDD
# strap lie under each bump row and column, 1.5 um either side of the bump's
# centre (the bumps' feed points, signoff/adt_top_bumps.toml). The deck
# allows at most 2 um of width. pdngen silently leaves out straps of the
# other net 1.05 um away, and wants a pitch of at least twice the width and
# spacing, so the spacing is 1.525 um. With one pair every 25 um, round 5
# read 9.3% of drop with the bumps as sources (runs/top_route_03.rst).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.428
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 21.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 21.4

# V6 cuts in an array stand 34 nm apart by default and the deck wants 45, and
# V8 arrays break the GDS check unless their pitch is 114 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114


# SRAMS
# M5 straps cross the SRAMs' M4 rails, M6 pairs carry them to M7, and M7
# straps over each SRAM carry them to the M8 mesh. With a single M6 pair and
# the top's M7 straps alone, each SRAM's current ran along 0.12 um M5 straps
# to one M6 pair and up one M7 strap (round 5: 9.3% on VDD at the centroid
# SRAM, 6.6% on VSS at the spy SRAM). The centroid and spy SRAMs take M6
# pairs every 10 um and M7 straps every 2.7 um. Over the weight SRAM, whose
# 128 data bits leave it along its side, that density took so many tracks
# that global route overflowed there (round 9, runs/top_route_03.rst), so it
# takes half: M6 pairs every 20 um and M7 straps every 5.4 um. No M6 pair
# lies over the spine, where the crossing past the weight SRAM runs on M6:
# the weight SRAM's pairs stand 2 and 22 um, and 62 and 82 um, above its
# floor, the spine 37 to 47 um.
foreach {grid cells m6_pitch starts m7_spacing m7_pitch} {
  sram {fakeram7_128x64 fakeram7_256x32} 10.0 {{2.0 4}} 0.8 2.7
  sram_weight {fakeram_256x128} 20.0 {{2.0 2} {62.0 2}} 2.156 5.4
} {
  define_pdn_grid -macro -cells $cells -name $grid -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
  foreach start $starts {
    lassign $start offset count
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.5 -pitch $m6_pitch -offset $offset \
      -number_of_straps $count
  }
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch -offset 0.2
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen
move_tiles $tiles [expr {-$away}]

# Six of the spine's straps pass without stacks to the rails
# (flow/scripts/top_spine_stacks.tcl): those beside which round 14's router
# left its violations, where the buses enter the tiles' pin fields. The
# ranges are tile-relative x in um.
source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl
source $::env(ADT_ROOT)/flow/scripts/top_spine_stacks.tcl
top_clear_spine_stacks {{0 124 129.9} {1 58 68} {2 58 63} {3 53.6 63}}

# TILES
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -macro -cells adt_tile -name tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
