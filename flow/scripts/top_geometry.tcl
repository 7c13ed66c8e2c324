# TILE OUTLINE
# The tile's size and its notch come from its LEF as read into the database:
# the bounding box, and the two OVERLAP rectangles of the L.
proc tile_outline {} {
  set db [ord::get_db]
  set master [$db findMaster adt_tile]
  if {$master eq "NULL"} {
    utl::error FLW 955 "top geometry: no adt_tile master is loaded"
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]

  set rects {}
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getType] eq "OVERLAP"} {
      lappend rects [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
    }
  }
  if {[llength $rects] != 2} {
    utl::error FLW 956 "top geometry: adt_tile has [llength $rects] OVERLAP rectangles, an L needs two"
  }

  # In R0 the notch is at the south-west corner: the short rectangle stands
  # east of it and the full-width one above it.
  lassign $rects short full
  if {[lindex $short 2] - [lindex $short 0] > [lindex $full 2] - [lindex $full 0]} {
    lassign $rects full short
  }
  lassign $short x0 y0 x1 y1
  if {$y0 != 0 || $x1 != $width || [lindex $full 0] != 0 || [lindex $full 1] != $y1 || [lindex $full 3] != $height} {
    utl::error FLW 957 "top geometry: the L of adt_tile has no notch at its south-west corner"
  }
  return [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y1) / $dbu}]]
}

namespace eval top {
  lassign [tile_outline] tile_width tile_height notch_width notch_depth
  variable tile_width
  variable tile_height
  variable notch_width
  variable notch_depth
  variable spine_height $::env(SPINE_HEIGHT)
  variable margin $::env(DIE_MARGIN)

  # Tiles stand on multiples of 0.432 um, the common multiple of the M3 and
  # M5 track pitches and the site width, so that their pins on M3 and M5 lie
  # on the top's tracks. Off that grid the router found no access point for
  # some of them (DRT-0073). The west margin and the channels give way.
  variable align 0.432
  variable margin_x [expr {ceil(round($margin / $align * 1000) / 1000.0) * $align}]
  variable column_pitch [expr {floor(round(($tile_width + $::env(CHANNEL_WIDTH)) / $align * 1000) / 1000.0) * $align}]
  variable channel_width [expr {$column_pitch - $tile_width}]
  variable lower_y $margin
  variable spine_bottom [expr {$margin + $tile_height}]
  variable spine_top [expr {$spine_bottom + $spine_height}]
  variable upper_y $spine_top
  variable pocket_bottom [expr {$spine_bottom - $notch_depth}]
  variable pocket_top [expr {$spine_top + $notch_depth}]
  variable die_width [expr {2 * $margin_x + 4 * $tile_width + 3 * $channel_width}]
  variable die_height [expr {2 * $margin + 2 * $tile_height + $spine_height}]
  variable sram_gap 1.08
}

proc column_x {column} {
  return [expr {$::top::margin_x + $column * $::top::column_pitch}]
}

# Pocket c as {x0 y0 x1 y1} in um: both notches of column c and the spine.
proc pocket_box {column} {
  set x0 [column_x $column]
  return [list $x0 $::top::pocket_bottom [expr {$x0 + $::top::notch_width}] $::top::pocket_top]
}

# A rectangle of a master where the instance stands. The Tcl binding of
# dbTransform cannot tell its overloads apart, so the orientations in use
# are mirrored here.
proc placed_rect {inst rect} {
  lassign $rect x0 y0 x1 y1
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0   { }
    MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { utl::error FLW 954 "top geometry: [$inst getName] is [$inst getOrient]" }
  }
  return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
}
