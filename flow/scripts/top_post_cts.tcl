set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set_propagated_clock [all_clocks]

# TRUNK
# The spine is balanced by placement, so delay buffers that the tree builder
# put between the spine and a tap are taken out again. The trim below
# balances the pockets instead.
proc remove_clock_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set removed 0
foreach column {0 1 2 3} {
  foreach name [list clk_tap_$column clk_pocket_$column clk_strip_$column] {
    set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
    while {![regexp {^clk_(spine|tap_)} [[$driver getInst] getName]]} {
      set inst [$driver getInst]
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      remove_clock_buffer $inst
      incr removed
    }
  }
}
utl::info FLW 987 "top clock: $removed delay buffers taken out above the roots"

# The net one buffer above the one that a pin is on, or that net itself
# where no buffer drives it.
proc input_one_level_up {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    return [$iterm getNet]
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# one level above the nearest buffer of the pocket trees, so that it starts
# early. The leaf trim below then brings it to the flops' latency. A small
# pocket's tree has no level named leaf, so every level of the trees counts;
# with leaves alone the centroid SRAM in P2 was hung on P1's tree through a
# wire of 125 ps.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_.*_clk_pocket_[0-3](_regs)?$} [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "adt_tile"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set nearest {}
  foreach buffer $tree_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 985 "top clock: no buffer of a pocket tree for [$inst getName]"
  }
  set name clk_sram_[string map {/ _} [$inst getName]]
  set sram_buffer [odb::dbInst_create $block $buffer_master $name]
  $sram_buffer setLocation $x $y
  $sram_buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block $name]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect [input_one_level_up [$nearest findITerm A]]
  [$sram_buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  utl::info FLW 986 "top clock: [$inst getName] clocked beside [$nearest getName]"
}

# TILE INSERTION DELAY
# The tile's view gives the latency inside the tile as the clock pin's
# max_clock_tree_path, the late latency of its latest register at the slow
# corner.
set tile_liberty {}
foreach file [concat [expr {[info exists ::env(SLOW_LIB_FILES)] ? $::env(SLOW_LIB_FILES) : {}}] $::env(LIB_FILES)] {
  if {[string match *adt_tile*.lib [file tail $file]]} {
    set tile_liberty $file
    break
  }
}
set stream [open $tile_liberty]
set text [read $stream]
close $stream
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_insertion]} {
  utl::error FLW 988 "top clock: no max_clock_tree_path on the clock pin in $tile_liberty"
}
set tile_insertion [expr {$tile_insertion * 1e-12}]

# GROUPS
# The tree builder balances a root's plain flops, but not the flops behind
# each clock gate, nor one root against another or against the tiles, and
# legalization moves its buffers after it. The trim delays each group as a
# whole at its entry pin: first every pocket and strip root, then the
# register tree and each clock gate below them, then every leaf net. A tile
# clock pin is a group of its own that counts with the tile's insertion
# delay.

# Clock pins of the flops and SRAMs below a net, through buffers, and
# through clock gates if asked.
proc clock_pins_below {net through_gates} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set gate [string match ICG* [$master getName]]
    if {[$master isBlock] || [$master isSequential] && !$gate} {
      lappend pins $iterm
      continue
    }
    if {$gate && !$through_gates} {
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[clock_pins_below [$output getNet] $through_gates]
    }
  }
  return $pins
}

proc gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $iterm
    } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend gates {*}[gates_below [$output getNet]]
      }
    }
  }
  return $gates
}

# Each group is {entry pin, clock pins, offset}.
set tile_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "adt_tile"} {
    set pin [$inst findITerm clk]
    lappend tile_groups [list $pin [list $pin] $tile_insertion]
  }
}

set root_groups $tile_groups
set inner_groups $tile_groups
set leaf_groups {}
foreach column {0 1 2 3} {
  foreach name [list clk_pocket_$column clk_strip_$column] {
    set root [$block findInst $name]
    set root_net [[$root findITerm Y] getNet]
    lappend root_groups [list [$root findITerm A] [clock_pins_below $root_net 1] 0]

    # With no clock gate below it, a root's tree has no separate register
    # tree, and the root is the entry.
    set register_net [$block findNet ${name}_regs]
    if {$register_net ne "NULL"} {
      set register_root [[$register_net getFirstOutput] getInst]
      lappend inner_groups [list [$register_root findITerm A] [clock_pins_below $register_net 0] 0]
    } else {
      lappend inner_groups [list [$root findITerm A] [clock_pins_below $root_net 0] 0]
    }
    foreach gate [gates_below $root_net] {
      set pins [clock_pins_below [[[$gate getInst] findITerm GCLK] getNet] 0]
      if {[llength $pins]} {
        lappend inner_groups [list $gate $pins 0]
      }
    }

    # Leaves, by the net that clocks them, where that net clocks nothing
    # further down.
    set by_net {}
    foreach pin [clock_pins_below $root_net 1] {
      dict lappend by_net [$pin getNet] $pin
    }
    dict for {net pins} $by_net {
      set loads 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])
            && [[$iterm getInst] getFirstOutput] ne "NULL"} {
          incr loads
        }
      }
      set driver [[$net getFirstOutput] getInst]
      if {!$loads && ![string match ICG* [[$driver getMaster] getName]]} {
        lappend leaf_groups [list [$driver findITerm A] $pins 0]
      }
    }
  }
}

# The latest arrival of a rising clock edge at each register clock pin, over
# the corners, by database pin.
proc clock_arrivals {{clock clk}} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set latest {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
        set arrival [$path arrival]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
    if {$latest ne ""} {
      dict set arrivals [sta::sta_to_db_pin $pin] $latest
    }
  }
  return $arrivals
}

proc group_arrival {group arrivals} {
  lassign $group entry pins offset
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      set sum [expr {$sum + [dict get $arrivals $pin]}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 993 "top clock: no clock arrives at the group of [[$entry getInst] getName]"
  }
  return [expr {$sum / $count + $offset}]
}

proc delay_entry {master entry name} {
  set block [ord::get_db_block]
  set net [$entry getNet]
  set inst [odb::dbInst_create $block $master $name]
  lassign [$entry getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output_net
  $entry disconnect
  $entry connect $output_net
}

set grouped 0
foreach group $root_groups {
  incr grouped [llength [lindex $group 1]]
}
utl::info FLW 992 "top clock: [llength $inner_groups] groups and [llength $leaf_groups] leaves under [llength $root_groups] roots and tiles, which hold $grouped clock pins"

# TRIM
# Every group is brought up to a target, one clock buffer at a time: the
# latest group, or for the leaves the target of the groups above them. A
# group is left once it is within half a buffer's delay of the target, so
# that no group passes it by more. Leaves later than the target stay.
proc trim {groups master prefix {target {}}} {
  estimate_parasitics -placement
  set pin_arrivals [clock_arrivals]
  set arrivals {}
  foreach group $groups {
    lappend arrivals [group_arrival $group $pin_arrivals]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$arrivals]
  }
  set step 0
  set added 0
  for {set round 0} {$round < 16} {incr round} {
    utl::info FLW 990 [format "top clock: %s round %d, groups from %.1f to %.1f ps, target %.1f ps" $prefix $round \
      [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}] \
      [expr {$target * 1e12}]]
    set delayed 0
    foreach group $groups arrival $arrivals {
      set entry [lindex $group 0]
      if {$target - $arrival > ($step ? $step / 2 : 10e-12)} {
        delay_entry $master $entry ${prefix}_$added
        incr delayed
        incr added
      }
    }
    if {!$delayed} {
      break
    }

    # The buffer's delay is taken from the groups it moved.
    estimate_parasitics -placement
    set pin_arrivals [clock_arrivals]
    set moved 0.0
    set count 0
    set next {}
    foreach group $groups arrival $arrivals {
      set now [group_arrival $group $pin_arrivals]
      lappend next $now
      if {$now - $arrival > 5e-12} {
        set moved [expr {$moved + $now - $arrival}]
        incr count
      }
    }
    set arrivals $next
    if {$count} {
      set step [expr {$moved / $count}]
    }
  }
  utl::info FLW 991 [format "top clock: %d %s buffers in %d groups" $added $prefix [llength $groups]]
  return $target
}

trim $root_groups $buffer_master clk_root_trim
set target [trim $inner_groups $buffer_master clk_trim]
trim $leaf_groups $buffer_master clk_leaf_trim $target

# REGISTER CLOCK
# In shift mode the tester drives clk and reg_clk in phase, and sign-off
# times the register port's crossings into the core like any path. With the
# core's tree about 500 ps longer, those paths missed hold by up to 488 ps
# in round 5. reg_clk's tree is delayed at its root to the mean arrival of
# clk at the top's registers.
proc mean_arrival {clock} {
  set arrivals [clock_arrivals $clock]
  if {![dict size $arrivals]} {
    utl::error FLW 1151 "top clock: no register is clocked by $clock"
  }
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}
set reg_clk_net [[[$block findBTerm reg_clk] getNet] getName]
set reg_clk_loads [[$block findNet $reg_clk_net] getITerms]
if {[llength $reg_clk_loads] != 1} {
  utl::error FLW 1152 "top clock: reg_clk drives [llength $reg_clk_loads] pins, its tree one root"
}
estimate_parasitics -placement
set core_arrival [mean_arrival clk]
set register_arrival [mean_arrival reg_clk]
set step {}
set added 0
while {$added < 64} {
  set gap [expr {$core_arrival - $register_arrival}]
  if {$gap <= ($step eq "" ? 10e-12 : $step / 2)} {
    break
  }
  set root [lindex [[$block findNet $reg_clk_net] getITerms] 0]
  delay_entry $buffer_master $root reg_clk_delay_$added
  incr added
  estimate_parasitics -placement
  set now [mean_arrival reg_clk]
  set step [expr {$now - $register_arrival}]
  set register_arrival $now
}
utl::info FLW 1153 [format "top clock: %d buffers ahead of reg_clk's tree, its registers at %.1f ps against clk's %.1f ps" \
  $added [expr {$register_arrival * 1e12}] [expr {$core_arrival * 1e12}]]

# CONSTRAINTS AGAIN
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper

# LEGALIZE
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
