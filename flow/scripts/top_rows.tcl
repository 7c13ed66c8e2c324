source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set overlap [$tech findLayer OVERLAP]
set tap_master $::env(TAP_CELL_NAME)

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rows_inside {box} {
  lassign $box x0 y0 x1 y1
  set count 0
  foreach row [[ord::get_db_block] getRows] {
    set rect [$row getBBox]
    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
      incr count
    }
  }
  return $count
}

# NOTCHES
set notches {}
foreach column {0 1 2 3} {
  set x0 [um [column_x $column]]
  set x1 [expr {$x0 + [um $::top::notch_width]}]
  lappend notches [list $x0 [um $::top::pocket_bottom] $x1 [um $::top::spine_bottom]]
  lappend notches [list $x0 [um $::top::spine_top] $x1 [um $::top::pocket_top]]
}
set stock_rows 0
foreach notch $notches {
  incr stock_rows [rows_inside $notch]
}
utl::info FLW 951 "top rows: the stock tapcell left $stock_rows row segments in the eight notches"

# BLOCKED AREAS
# A tile blocks its L, one row above and below and ten sites either side.
# An SRAM blocks its outline with a halo of four rows and twenty sites, which
# leaves room for the buffers on its pins.
set tile_halo_x [um 0.54]
set tile_halo_y [um 0.27]
set sram_halo_x [um 1.08]
set sram_halo_y [um 1.08]
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set boxes {}
  foreach obs [$master getObstructions] {
    if {[$obs getTechLayer] eq $overlap} {
      lassign [placed_rect $inst [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]] x0 y0 x1 y1
      lappend boxes [list [expr {$x0 - $tile_halo_x}] [expr {$y0 - $tile_halo_y}] \
        [expr {$x1 + $tile_halo_x}] [expr {$y1 + $tile_halo_y}]]
    }
  }
  if {![llength $boxes]} {
    set rect [$inst getBBox]
    lappend boxes [list [expr {[$rect xMin] - $sram_halo_x}] [expr {[$rect yMin] - $sram_halo_y}] \
      [expr {[$rect xMax] + $sram_halo_x}] [expr {[$rect yMax] + $sram_halo_y}]]
  }
  lappend blocked {*}$boxes
}

# ROWS
# The stock tapcell cuts rows by each macro's bounding box, so it leaves the
# notches without rows. The rows are rebuilt here from the tiles' L and the
# SRAMs' outlines, and the endcaps and taps are placed again on them.
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set min_sites 20
set orients {}
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}

tapcell_ripup
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

set core [$block getCoreArea]
set row_count 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
  set cuts {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y0 < $y + $row_height && $y1 > $y} {
      lappend cuts [list $x0 $x1]
    }
  }
  set start [$core xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    set end [expr {min($x0, [$core xMax])}]
    set sites [expr {($end - $start) / $site_width}]
    if {$sites >= $min_sites} {
      odb::dbRow_create $block ROW_$row_count $site $start $y [dict get $orients $y] HORIZONTAL $sites $site_width
      incr row_count
    }
    set next [expr {[$core xMin] + (($x1 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set start [expr {max($start, $next)}]
  }
  set sites [expr {([$core xMax] - $start) / $site_width}]
  if {$sites >= $min_sites} {
    odb::dbRow_create $block ROW_$row_count $site $start $y [dict get $orients $y] HORIZONTAL $sites $site_width
    incr row_count
  }
}

# TAPS
place_endcaps -left_edge $tap_master -right_edge $tap_master
place_tapcells -master $tap_master -distance 25

# The tap command left the notch rows, about 56 to 60 um long, with taps at
# their two ends only, so a cell in the middle stood 30.078 um from the
# nearest tap against 30 um at most. Every gap that leaves a point more than
# 25 um from a tap gets taps of its own, evenly spaced.
set tap_inst_master [[ord::get_db] findMaster $tap_master]
set tap_reach [um 25]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_inst_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set centres {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= $x0 && $x <= $x1} {
        lappend centres $x
      }
    }
  }
  set points [lsort -integer [list $x0 {*}$centres $x1]]
  for {set index 1} {$index < [llength $points]} {incr index} {
    set left [lindex $points [expr {$index - 1}]]
    set right [lindex $points $index]
    set outer [expr {$left == $x0 || $right == $x1}]
    set span [expr {$right - $left}]
    set pieces [expr {$outer ? int(ceil(double($span) / $tap_reach)) : int(ceil(double($span) / (2 * $tap_reach)))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      set x [expr {$left + $span * $piece / $pieces}]
      set site_x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
      set tap [odb::dbInst_create $block $tap_inst_master TAP_NOTCH_$added_taps]
      $tap setOrient [$row getOrient]
      $tap setLocation $site_x [$box yMin]
      $tap setPlacementStatus LOCKED
      incr added_taps
    }
  }
}
utl::info FLW 1150 "top rows: $added_taps taps added where a point of a row stood more than 25 um from a tap"

set notch_rows 0
foreach notch $notches {
  set rows [rows_inside $notch]
  if {$rows == 0} {
    utl::error FLW 952 "top rows: notch $notch has no rows"
  }
  incr notch_rows $rows
}
utl::info FLW 953 "top rows: $row_count row segments, $notch_rows of them in the notches"
