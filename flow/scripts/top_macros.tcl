source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl

set block [ord::get_db_block]

# TILES
# Tile t stands in column t % 4 and row t / 4. The upper row is R0 and the
# lower row MX, so the notches of a column face each other across the spine.
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adt_tile"} {
    continue
  }
  if {![regexp {u_tile_([0-7])$} [$inst getName] -> tile]} {
    utl::error FLW 931 "top macros: no tile number in [$inst getName]"
  }
  set column [expr {$tile % 4}]
  set x [column_x $column]
  if {$tile < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $::top::upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $::top::lower_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  incr tiles
}
if {$tiles != 8} {
  utl::error FLW 932 "top macros: $tiles tiles found, 8 expected"
}

# SRAMS
# Each SRAM stands at the west side of its pocket with its pins, all on one
# edge, facing east towards the pocket's logic. The weight SRAM is upright
# across the spine with equal halos. The centroid SRAM sits in the upper
# notch against the spine. The spy buffer is 2 um taller than a notch, so it
# stands on the floor of the lower notch and reaches 3.08 um into the spine.
# place_macro compares bounding boxes and would refuse a pocket
# (MPL-0041), so overlap is allowed here, and check_l_overlap.py holds every
# instance clear of the L.
set sram_places [list \
  fakeram_256x128 1 [expr {$::top::pocket_bottom + 3.01}] \
  fakeram7_128x64 2 [expr {$::top::spine_top + $::top::sram_gap}] \
  fakeram7_256x32 3 [expr {$::top::pocket_bottom + $::top::sram_gap}]]
foreach {master_name pocket y} $sram_places {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 933 "top macros: [llength $found] instances of $master_name, 1 expected"
  }
  set inst [lindex $found 0]
  set x [expr {[column_x $pocket] + $::top::sram_gap}]

  # The pins run east on M4, so the SRAM moves down onto the M4 track grid.
  # Off it, the router found no access to the spy buffer's 75 pins
  # (DRT-0418) and stopped (DRT-0255).
  set pin_y {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {$pin_y eq ""} {
    utl::error FLW 936 "top macros: $master_name has no pin on M4"
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_step
  set dbu [$block getDbUnitsPerMicron]
  set y_dbu [expr {round($y * $dbu)}]
  set y_dbu [expr {$y_dbu - (($y_dbu + $pin_y - $track_origin) % $track_step)}]
  set y [expr {double($y_dbu) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact -allow_overlap
  $inst setPlacementStatus FIRM
  utl::info FLW 934 [format "top macros: %s (%s) in P%d at %.3f %.3f MY" \
    [$inst getName] $master_name $pocket $x $y]
}
