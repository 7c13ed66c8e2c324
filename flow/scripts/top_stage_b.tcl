source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl

# Every register that drives a tile input (broadcast stage B, the event bus
# and the tile reset) stands in the spine directly under that pin, with its
# output inverter. The lower
# row is mirrored, so one vertical stub reaches the same pin of both tiles of
# a column, and none of this fan-out crosses a pocket's cut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The register behind a driver, with the inverter or buffer between them if
# there is one. The flops have only QN, so most registers drive the pin
# through an inverter.
proc register_behind {cell} {
  set master [$cell getMaster]
  if {[$master isSequential]} {
    return [list $cell]
  }
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
    return {}
  }
  set driver [[[lindex $inputs 0] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    return {}
  }
  return [list [$driver getInst] $cell]
}

# DRIVERS OF TILE INPUTS
set targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adt_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set cells [register_behind [$driver getInst]]
    foreach cell $cells {
      dict lappend targets [$cell getName] $x
    }
  }
}
if {![dict size $targets]} {
  utl::error FLW 971 "top stage B: no register drives a tile input"
}

# SPINE ROWS
set spine_bottom [expr {round($::top::spine_bottom * $dbu)}]
set spine_top [expr {round($::top::spine_top * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    lappend rows $row
  }
}

# Occupied spans of each row, from the taps and endcaps already there.
set taken {}
foreach row $rows {
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] && [$ibox xMax] > [$box xMin] && [$ibox xMin] < [$box xMax]} {
      lappend spans [list [$ibox xMin] [$ibox xMax]]
    }
  }
  dict set taken $row $spans
}

# Free place nearest x for a cell of this width in a row, or {} if none.
proc nearest_free {row spans x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set best {}
  foreach direction {1 -1} {
    set candidate [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    set last [expr {$origin + (([$box xMax] - $width - $origin) / $site) * $site}]
    set candidate [expr {min(max($candidate, $origin), $last)}]
    while {$candidate >= $origin && $candidate + $width <= [$box xMax]} {
      set clash {}
      foreach span $spans {
        lassign $span a b
        if {$a < $candidate + $width && $b > $candidate} {
          set clash $span
          break
        }
      }
      if {$clash eq ""} {
        if {$best eq "" || abs($candidate + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
          set best $candidate
        }
        break
      }
      lassign $clash a b
      if {$direction > 0} {
        set candidate [expr {$origin + (($b - $origin + $site - 1) / $site) * $site}]
      } else {
        set candidate [expr {$origin + (($a - $width - $origin) / $site) * $site}]
      }
    }
  }
  return $best
}

# PLACEMENT
# In order of target, each register takes the free spot nearest its pin over
# all spine rows, and is kept there through global placement.
set order {}
dict for {name xs} $targets {
  set sum 0
  foreach x $xs {
    set sum [expr {$sum + $x}]
  }
  lappend order [list [expr {$sum / [llength $xs]}] $name]
}

set worst 0
set total 0
foreach item [lsort -integer -index 0 $order] {
  lassign $item x name
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set best_row {}
  set best_x {}
  foreach row $rows {
    set candidate [nearest_free $row [dict get $taken $row] $x $width]
    if {$candidate eq ""} {
      continue
    }
    if {$best_x eq "" || abs($candidate + $width / 2 - $x) < abs($best_x + $width / 2 - $x)} {
      set best_row $row
      set best_x $candidate
    }
  }
  if {$best_row eq ""} {
    utl::error FLW 972 "top stage B: no room in the spine for $name"
  }
  $inst setOrient [$best_row getOrient]
  $inst setLocation $best_x [[$best_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend taken $best_row [list $best_x [expr {$best_x + $width}]]
  set offset [expr {abs($best_x + $width / 2 - $x)}]
  set worst [expr {max($worst, $offset)}]
  set total [expr {$total + $offset}]
}
utl::info FLW 973 [format "top stage B: %d registers in %d spine rows, %.2f um from their pins on average, %.2f um at most" \
  [dict size $targets] [llength $rows] [expr {double($total) / [dict size $targets] / $dbu}] [expr {double($worst) / $dbu}]]
