# SPINE STACKS WHERE THE BUSES ENTER THE PIN FIELDS
# Every M7 strap drops a via stack to each rail of its net, so in the spine
# a stack stands every 0.54 um down each strap, and its landing shapes on M3
# to M6 block those layers over the strap's 0.544 um. In round 14, 947 of
# the 990 detailed-route violations left in the spine lay within 1.5 um of
# six straps, where the buses enter the tiles' pin fields: two and one over
# the first 12 um of the fields of columns 1 and 2, where the clock, reset,
# scan and result pins stand and the buses come in from the pocket to the
# west (88 and 151, 124), two at the notch corner of column 3 (141 and
# 276), and one at the east end of column 0's field, where the weight and
# broadcast buses from P1 come in (139). Those straps pass over the spine
# without stacks to its rails, which the neighbouring straps, 5.4 um (the
# other net) and 10.8 um (the same net) away, feed instead; the pocket's and
# the tiles' connections keep theirs. Cleared on round 14's routed
# database, signoff's static drop went from 1.32% (VDD) and 1.39% (VSS) to
# 1.75% and 1.39% with these six and one more at column 0's east end, and
# to 2.20% and 2.12% with all 14 straps over the first 12 um of every
# field (limit 2%).
#
# top_clear_spine_stacks takes the stretches as tile-relative x ranges in
# um, {column x0 x1} each (column "*" for every column), removes the stacks
# (vias from M2 up to M7, and their landing shapes on M3 to M6) of the M7
# straps whose centre lies in one, between the spine's edges, and returns
# the number of straps cleared.

proc top_clear_spine_stacks {stretches} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set spine_bottom [expr {round($::top::spine_bottom * $dbu)}]
  set spine_top [expr {round($::top::spine_top * $dbu)}]
  set levels {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 1171 "spine stacks: no layer $name"
    }
    dict set levels $name [$layer getRoutingLevel]
  }
  set low [dict get $levels M2]
  set high [dict get $levels M7]

  # The x ranges in dbu, from the columns' tiles as placed.
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "adt_tile"} {
      dict set columns [expr {[[$inst getBBox] xMin]}] 1
    }
  }
  set columns [lsort -integer [dict keys $columns]]
  if {[llength $columns] != 4} {
    utl::error FLW 1172 "spine stacks: [llength $columns] tile columns, the plan has 4"
  }
  set ranges {}
  foreach stretch $stretches {
    lassign $stretch column x0 x1
    set selected [expr {$column eq "*" ? {0 1 2 3} : [list $column]}]
    foreach c $selected {
      set origin [lindex $columns $c]
      lappend ranges [list [expr {$origin + round($x0 * $dbu)}] [expr {$origin + round($x1 * $dbu)}]]
    }
  }

  set cleared 0
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 1173 "spine stacks: no net $net_name"
    }
    # The straps: M7 shapes that cross the spine with their centre in a range.
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$box yMin] > $spine_bottom || [$box yMax] < $spine_top} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach range $ranges {
          if {$centre >= [lindex $range 0] && $centre <= [lindex $range 1]} {
            lappend straps [list [$box xMin] [$box xMax]]
            break
          }
        }
      }
    }
    set straps [lsort -unique $straps]
    incr cleared [llength $straps]

    # The stacks under them, between the spine's edges.
    set doomed {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $spine_bottom || $y > $spine_top} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          if {$level < $low || $level >= $high} {
            continue
          }
        } else {
          set level [[$box getTechLayer] getRoutingLevel]
          if {$level <= $low || $level >= $high} {
            continue
          }
        }
        foreach strap $straps {
          lassign $strap x0 x1
          if {[$box xMin] >= $x0 - 10 && [$box xMax] <= $x1 + 10} {
            lappend doomed $box
            break
          }
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
    incr removed [llength $doomed]
  }
  utl::info FLW 1174 [format "spine stacks: %d straps cleared of %d vias and landing shapes" $cleared $removed]
  if {$cleared == 0 || $removed == 0} {
    utl::error FLW 1175 "spine stacks: nothing cleared"
  }
  return $cleared
}
