read_db $::env(TOP_RESULTS)/3_place.odb
source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# The layers and their adjustment are the flow's own (top_grt_layers.tcl),
# and the budget below is derived from that adjustment. The clock has no
# tree yet, so its 6,000-pin net is left out rather than routed as one
# signal. Each of the router's extra iterations took about 30 s, so five are
# run and the overflow left is reported.
source $::env(ADT_ROOT)/flow/scripts/top_grt_layers.tcl
global_route -allow_congestion -congestion_iterations 5 -skip_large_fanout_nets 1000 \
  -congestion_report_file $::env(TOP_RESULTS)/spine_congestion.rpt -verbose

# CUTS
# The tiles own M1 to M6 and M7 runs north and south, so every east-west top
# net crosses the east edge of a pocket inside the spine, on M2, M4 or M6.
set spine_bottom [expr {round($::top::spine_bottom * $dbu)}]
set spine_top [expr {round($::top::spine_top * $dbu)}]
set cut_layers {M2 M4 M6}

# Nets whose guides on a layer run through x inside the spine; touching
# guides are merged first, so a net that ends at the cut is not counted.
proc crossing_nets {layer x bottom top} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set spans {}
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} {
        continue
      }
      set box [$guide getBox]
      if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
        continue
      }
      lappend spans [list [$box xMin] [$box xMax]]
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      if {[llength $merged] && $a <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
      } else {
        lappend merged [list $a $b]
      }
    }
    foreach span $merged {
      lassign $span a b
      if {$a < $x && $b > $x} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# Horizontal tracks of a layer between two heights.
proc tracks_between {layer bottom top} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set count 0
  foreach y [$grid getGridY] {
    if {$y > $bottom && $y < $top} {
      incr count
    }
  }
  return $count
}

# The crossing nets are listed for a look at what makes up each count.
set listing [open $::env(TOP_RESULTS)/spine_cut_nets.txt w]
puts [format "%-6s %-10s %6s %6s %6s %8s %8s" cut x_um M2 M4 M6 total budget]
foreach column {0 1 2 3} {
  set x [expr {round(([column_x $column] + $::top::notch_width) * $dbu)}]
  set used {}
  set budget 0
  foreach layer_name $cut_layers {
    set layer [$tech findLayer $layer_name]
    set names [crossing_nets $layer $x $spine_bottom $spine_top]
    foreach name $names {
      puts $listing "P$column $layer_name $name"
    }
    lappend used [llength $names]
    set tracks [tracks_between $layer $spine_bottom $spine_top]
    incr budget [expr {int(floor($tracks * (1 - [dict get $::top_grt_adjustments $layer_name])))}]
  }
  set total [tcl::mathop::+ {*}$used]
  puts [format "%-6s %-10.3f %6d %6d %6d %8d %8d" P$column [expr {double($x) / $dbu}] {*}$used $total $budget]
  if {$total > $budget} {
    utl::warn FLW 981 "spine cut at P$column: $total nets against a budget of $budget tracks"
  }
}
close $listing
