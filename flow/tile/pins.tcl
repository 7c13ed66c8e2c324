set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The layers alternate between M3 and M5 from one pin to the next. A slot of
# 0.144 um is four M3 tracks and three M5 tracks, so every pin lies on a track
# of its own layer and pins of one layer are at least 0.288 um apart.
set slot 0.144
set m3_offset 0.009
set m5_offset 0.012
set pin_length 0.288
set notch_width $::env(TILE_NOTCH_WIDTH)
set die_width [expr {double([$die dx]) / $dbu}]

# GROUPS, WEST TO EAST
# Every port is on the spine-facing (south) edge east of the notch, with the
# clock at the notch corner.
set groups {
  clock     {clk}
  reset     {rst_n}
  scan      {scan_en test_mode scan_in scan_out}
  results   {res_valid res_index res_dist}
  event_bus {ev_valid ev_half ev_beat ev_data}
  broadcast {bc_tag bc_centroid bc_weight}
}

# PORT BITS BY GROUP
set group_pins {}
set pin_count 0
foreach {group buses} $groups {
  set pins {}
  foreach bus $buses {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus} {
        lappend bits [list 0 $name]
      } elseif {[regexp "^$bus\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 911 "tile pins: no port matches $bus"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  dict set group_pins $group $pins
  incr pin_count [llength $pins]
}
if {$pin_count != [llength [$block getBTerms]]} {
  utl::error FLW 912 "tile pins: $pin_count of [llength [$block getBTerms]] ports are in a group"
}

# SPREAD
# The pins start one slot east of the notch corner and end a slot short of
# the east corner, spread evenly over that edge in the groups' order, one
# or two slots apart. Packed one slot apart with the gaps between groups, the
# 212 broadcast pins took 28 um of the 74 um edge, and in the top's spine
# the stage B registers under them, their stubs and the traffic through
# the spine met in that stretch: 2,743 of round 12b's detailed-route
# violations lay in those fields, on M2 to M4 around the cells' pins.
set first_slot [expr {int(ceil(($notch_width - $m3_offset) / $slot)) + 1}]
set last_slot [expr {int(floor(($die_width - $m3_offset) / $slot)) - 1}]
set span [expr {$last_slot - $first_slot}]
if {$span + 1 < $pin_count} {
  utl::error FLW 913 "tile pins: $pin_count pins need [expr {$pin_count - $span - 1}] more slots on the south edge"
}

# PLACE
set pin_index 0
set layer_turn 0
foreach {group pins} $group_pins {
  foreach pin $pins {
    set index [expr {$first_slot + ($pin_index * $span) / ($pin_count - 1)}]
    set x [expr {$m3_offset + $index * $slot}]
    if {$layer_turn == 0} {
      place_pin -pin_name $pin -layer M3 -location [list $x 0] -pin_size [list 0.018 $pin_length] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M5 -location [list [expr {$x + $m5_offset - $m3_offset}] 0] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    }
    set layer_turn [expr {1 - $layer_turn}]
    incr pin_index
  }
}
utl::info FLW 914 [format "tile pins: %d pins on the south edge, %.3f um apart on average" $pin_count [expr {$span * $slot / ($pin_count - 1)}]]
