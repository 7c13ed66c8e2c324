source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl

# The tree is routed on the upper layers, while the platform estimates clock
# wires at 51 ohm/um. M5's 19 ohm/um is closer to what the router builds.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# SRAM CLOCKS
# The tree builder would put the SRAMs on the tiles' macro tree, about a
# tile's insertion delay ahead of their own flops. Their clock pins are
# joined to the register tree after the tree is built (top_post_cts.tcl).
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "adt_tile"} {
    [$inst findITerm clk] disconnect
    utl::info FLW 980 "top clock: [$inst getName] taken off the clock for the tree"
  }
}

# TILE CLOCK PINS
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "adt_tile"} {
    lappend tile_pins $iterm
  }
}

proc column_of {x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set column [expr {int((double($x) / $dbu - $::top::margin_x) / $::top::column_pitch)}]
  return [expr {min(max($column, 0), 3)}]
}

# TAP PLACES
# Each pocket's tap stands in the spine at the notch corner, between the
# clock pins of its column's two tiles.
set spine_y [expr {round(($::top::spine_bottom + $::top::spine_top) / 2 * $dbu)}]
set tap_x {}
foreach column {0 1 2 3} {
  set xs {}
  foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    if {[column_of $x] == $column} {
      lappend xs $x
    }
  }
  if {[llength $xs] != 2} {
    utl::error FLW 981 "top clock: column $column has [llength $xs] tile clock pins, not 2"
  }
  lappend tap_x [expr {round(([lindex $xs 0] + [lindex $xs 1]) / 2.0)}]
}

# Each spine branch stands midway between its two taps, and the spine root
# midway between the branches, so every tap is the same wire length from the
# root.
set west_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]

# The tree builder skips a net that a clock buffer of its own kind drives,
# so the trunk's buffers are marked as such, and only the pocket and strip
# roots below the taps get trees.
proc clock_buffer {master name x y input_net {source TIMING}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType $source
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  return $output_net
}

# TRUNK
# The clk pin is in the centre channel at the south edge. One buffer there
# drives the trunk up the channel to the spine root.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_bottom [[$block getCoreArea] yMin]

set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
set trunk_net [clock_buffer $buffer_master clk_trunk $pin_x $core_bottom $clock_net]
set spine_net [clock_buffer $buffer_master clk_spine $root_x $spine_y $trunk_net]
set west_net [clock_buffer $buffer_master clk_spine_west $west_x $spine_y $spine_net]
set east_net [clock_buffer $buffer_master clk_spine_east $east_x $spine_y $spine_net]

# TAPS
# Each tap drives its column's two tile clock pins and two roots: one for
# the pocket and one for the strip of spine east of it, under the tile pins.
# The tree builder spans each root's sinks with an H-tree, and over the pair
# together it would put buffers inside the tiles, which legalization then
# moves by up to 30 um.
set pocket_nets {}
set strip_nets {}
foreach column {0 1 2 3} {
  set branch [expr {$column < 2 ? $west_net : $east_net}]
  set tap_net [clock_buffer $buffer_master clk_tap_$column [lindex $tap_x $column] $spine_y $branch]
  set pocket_x [expr {([column_x $column] + $::top::notch_width / 2) * $dbu}]
  set strip_x [expr {([column_x $column] + ($::top::notch_width + $::top::tile_width) / 2) * $dbu}]
  lappend pocket_nets [clock_buffer $buffer_master clk_pocket_$column $pocket_x $spine_y $tap_net NETLIST]
  lappend strip_nets [clock_buffer $buffer_master clk_strip_$column $strip_x $spine_y $tap_net NETLIST]
}

# SINKS TO ROOTS
# Tile clock pins go to their tap. Every flop and clock gate goes to the
# pocket or the strip of the column it stands in.
set moved 0
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set column [column_of $x]
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] eq "adt_tile"} {
    $iterm connect [[[$block findInst clk_tap_$column] findITerm Y] getNet]
  } elseif {double($x) / $dbu < [column_x $column] + $::top::notch_width} {
    $iterm connect [lindex $pocket_nets $column]
    incr moved
  } else {
    $iterm connect [lindex $strip_nets $column]
    incr moved
  }
}
utl::info FLW 982 "top clock: taps at x [lmap x $tap_x {format %.1f [expr {double($x) / $dbu}]}] um, $moved sinks on the pocket and strip roots"
