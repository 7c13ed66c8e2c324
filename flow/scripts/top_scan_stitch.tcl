set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {$latch_master eq "NULL" || $buffer_master eq "NULL"} {
  utl::error FLW 1100 "top scan stitch: DLLx1_ASAP7_75t_R or BUFx2_ASAP7_75t_L is not loaded"
}

# Clock port behind a clock net, through clock gates, buffers and inverters.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Lower-left corner for a cell of this master just outside the edge of a
# block's instance nearest to one of its pins.
proc beside_pin {iterm master} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
    [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
  set nearest [lindex [lsort -integer -indices $distances] 0]
  switch $nearest {
    0 { return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]] }
    1 { return [list [expr {$x - $width / 2}] [$box yMax]] }
    2 { return [list [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]] }
    3 { return [list [$box xMax] [expr {$y - $height / 2}]] }
  }
}

# Lockup latch from one net to another, left for the legalizer at the given
# place. It is clocked from the launching element's clock port, ahead of any
# clock gate, so that a latch beside a tile pin does not pull a gated branch
# of the tree across the die. The gates are open during shift.
proc add_lockup {master name from_net to_net clock_net location} {
  set latch [odb::dbInst_create [ord::get_db_block] $master $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm Q] connect $to_net
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $latch
}

# Net on an output pin, made if the pin is open.
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# TILE CHAIN FILE
# Each line gives chain, scan input, scan output, length, the flops and the
# polarity at scan_out. Flop names hold backslashes, so the line is read by
# pattern and not as a Tcl list.
if {![info exists ::env(TILE_CHAINS)] || ![file readable $::env(TILE_CHAINS)]} {
  utl::error FLW 1101 "top scan stitch: no readable tile chain file in TILE_CHAINS"
}
set tile_lengths {}
set chain_file [open $::env(TILE_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^([0-9]+) scan_in\[([0-9]+)\] scan_out\[([0-9]+)\] ([0-9]+) } $line -> chain in out length]} {
    if {$in != $chain || $out != $chain} {
      utl::error FLW 1102 "top scan stitch: tile chain $chain runs from scan_in\[$in\] to scan_out\[$out\]"
    }
    dict set tile_lengths $chain $length
  }
}
close $chain_file
set tile_chain_count [dict size $tile_lengths]
if {$tile_chain_count == 0} {
  utl::error FLW 1103 "top scan stitch: no chains in $::env(TILE_CHAINS)"
}

# SCAN PORTS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# TILES BY COLUMN
# Columns are counted west to east from the tiles' placement, with the upper
# tile of each column first.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "adt_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] $inst]
  }
}
set column_count [expr {[llength $tiles] / 2}]
if {[llength $tiles] % 2 || $column_count * $tile_chain_count != $chain_count} {
  utl::error FLW 1104 "top scan stitch: [llength $tiles] tiles of $tile_chain_count chains for $chain_count scan ports"
}
set columns {}
set by_x [lsort -integer -index 0 $tiles]
for {set column 0} {$column < $column_count} {incr column} {
  set pair [lsort -integer -decreasing -index 1 [lrange $by_x [expr {2 * $column}] [expr {2 * $column + 1}]]]
  if {[lindex $pair 0 0] != [lindex $pair 1 0]} {
    utl::error FLW 1105 "top scan stitch: [[lindex $pair 0 2] getName] and [[lindex $pair 1 2] getName] do not share a column"
  }
  lappend columns [list [lindex $pair 0 2] [lindex $pair 1 2]]
}

# SCAN FLOPS AND THEIR CLOCKS
set flops {}
set domain_counts {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 1106 "top scan stitch: [$inst getName] is stitched already"
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    utl::error FLW 1107 "top scan stitch: the clock of [$inst getName] comes from no clock port"
  }
  dict incr domain_counts $domain
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $inst $domain]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 1108 "top scan stitch: $flop_count scan flops for $chain_count chains"
}
utl::info FLW 1109 "top scan stitch: $flop_count scan flops by clock: $domain_counts"

# SLICE SIZES
# Every slice has the same count within one flop. The slices one flop longer
# go to the chains whose tile chains are shortest, which narrows the spread.
set tile_parts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set j [expr {$chain % $tile_chain_count}]
  lappend tile_parts [list $chain [expr {2 * [dict get $tile_lengths $j]}]]
}
set slice_sizes [lrepeat $chain_count [expr {$flop_count / $chain_count}]]
foreach part [lrange [lsort -integer -index 1 [lsort -integer -index 0 $tile_parts]] 0 [expr {$flop_count % $chain_count - 1}]] {
  lset slice_sizes [lindex $part 0] [expr {$flop_count / $chain_count + 1}]
}

# SLICES AND ORDER
# Slices are cut west to east along the spine, and chain s takes slice s.
# Inside a slice the flops run south to north, grouped by clock so that a
# clock change is rare, with the tiles' clock last since the tiles follow.
set tile_domain [clock_port [[[lindex $columns 0 0] findITerm clk] getNet]]
set by_x [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set slices {}
set start 0
foreach size $slice_sizes {
  set slice [lrange $by_x $start [expr {$start + $size - 1}]]
  incr start $size
  set order {}
  foreach domain [lsort [dict keys $domain_counts]] {
    if {$domain ne $tile_domain} {
      lappend order {*}[lsort -integer -index 1 [lsearch -all -inline -index 3 $slice $domain]]
    }
  }
  lappend order {*}[lsort -integer -index 1 [lsearch -all -inline -index 3 $slice $tile_domain]]
  lappend slices $order
}

# TIES ON TILE SCAN INPUTS
foreach column $columns {
  foreach tile $column {
    for {set j 0} {$j < $tile_chain_count} {incr j} {
      set pin [$tile findITerm "scan_in\[$j\]"]
      if {$pin eq "NULL"} {
        utl::error FLW 1110 "top scan stitch: [$tile getName] has no scan_in\[$j\]"
      }
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 1111 "top scan stitch: [$tile getName] scan_in\[$j\] is not tied"
      }
      $pin disconnect
      if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
    }
  }
}

# STITCH
set latch_count 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set column [expr {$chain / $tile_chain_count}]
  set j [expr {$chain % $tile_chain_count}]
  lassign [lindex $columns $column] upper lower
  set order [lindex $slices $chain]
  set lockups 0

  # Chain input: through the port buffer when there is one
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [output_net [[[lindex $loads 0] getInst] getFirstOutput]]
  } elseif {[llength $loads]} {
    utl::error FLW 1112 "top scan stitch: scan_in\[$chain\] has loads already"
  }

  # Top flops, with a lockup latch at each change of clock
  set previous {}
  foreach flop $order {
    lassign $flop x y inst domain
    if {$previous ne "" && $domain ne [lindex $previous 3]} {
      lassign $previous previous_x previous_y previous_inst
      set next_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      add_lockup $latch_master "scan_lockup_${chain}_${lockups}" $net $next_net \
        [[$block findBTerm [lindex $previous 3]] getNet] \
        [list [expr {($x + $previous_x - [$latch_master getWidth]) / 2}] [expr {($y + $previous_y - [$latch_master getHeight]) / 2}]]
      set net $next_net
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
    set previous $flop
  }

  # Into the upper tile
  set tile_in [$upper findITerm "scan_in\[$j\]"]
  set next_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
  add_lockup $latch_master "scan_lockup_${chain}_${lockups}" $net $next_net \
    [[$block findBTerm [lindex $previous 3]] getNet] [beside_pin $tile_in $latch_master]
  $tile_in connect $next_net
  incr lockups

  # Upper tile to lower tile, by a latch in the spine between the two pins
  set tile_out [$upper findITerm "scan_out\[$j\]"]
  set tile_in [$lower findITerm "scan_in\[$j\]"]
  lassign [$tile_out getAvgXY] found out_x out_y
  lassign [$tile_in getAvgXY] found in_x in_y
  set next_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
  add_lockup $latch_master "scan_lockup_${chain}_${lockups}" [output_net $tile_out] $next_net \
    [[$upper findITerm clk] getNet] \
    [list [expr {($out_x + $in_x - [$latch_master getWidth]) / 2}] [expr {($out_y + $in_y - [$latch_master getHeight]) / 2}]]
  $tile_in connect $next_net
  incr lockups

  # Chain output: the tie that held scan_out low is replaced by the lower
  # tile. A port buffer is reused, else one is added beside the tile's pin.
  set tile_out [$lower findITerm "scan_out\[$j\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 1117 "top scan stitch: the design has no scan_out\[$chain\]"
  }
  set port_net [$out_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $port_net
  }
  set driver [$port_net getFirstOutput]
  set port_buffer "NULL"
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
    set tie_net [[$port_buffer findITerm A] getNet]
    set driver [$tie_net getFirstOutput]
  } else {
    set tie_net $port_net
  }
  if {$driver ne "NULL"} {
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 1113 "top scan stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName], not a tie"
    }
    odb::dbInst_destroy [$driver getInst]
  }
  if {$port_buffer eq "NULL"} {
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $port_buffer setLocation {*}[beside_pin $tile_out $buffer_master]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm Y] connect $port_net
  } elseif {$tie_net ne $port_net} {
    [$port_buffer findITerm A] disconnect
    if {[$tie_net getITermCount] == 0 && [$tie_net getBTermCount] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  [$port_buffer findITerm A] connect [output_net $tile_out]

  set length [expr {[llength $order] + 2 * [dict get $tile_lengths $j]}]
  lappend lengths $length
  incr latch_count $lockups
  set xs [lsort -integer [lmap flop $order {lindex $flop 0}]]
  utl::info FLW 1114 [format "top scan stitch: chain %2d: %d top flops at x %.1f to %.1f um, %s and %s, %d latches, %d flops" \
    $chain [llength $order] [expr {double([lindex $xs 0]) / $dbu}] [expr {double([lindex $xs end]) / $dbu}] \
    [$upper getName] [$lower getName] $lockups $length]
}

# BALANCE
set mean [expr {double([::tcl::mathop::+ {*}$lengths]) / $chain_count}]
set shortest [::tcl::mathfunc::min {*}$lengths]
set longest [::tcl::mathfunc::max {*}$lengths]
set deviation [expr {100.0 * max($longest - $mean, $mean - $shortest) / $mean}]
utl::info FLW 1115 [format "top scan stitch: %d chains of %d to %d flops (mean %.1f, spread %d, %.2f%% from the mean at most), %d lockup latches" \
  $chain_count $shortest $longest $mean [expr {$longest - $shortest}] $deviation $latch_count]
if {$deviation > 1.0} {
  utl::error FLW 1116 [format "top scan stitch: a chain is %.2f%% from the mean length, over 1%%" $deviation]
}
