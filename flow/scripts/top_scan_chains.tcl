# Outside a flow step the database is read from SCAN_DB.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SCAN_DB)
}
set chain_block [ord::get_db_block]

# Scan sinks reached from a net through buffers and inverters, as
# {kind object parity}: a scan_out port, a flop's SI, a latch's D or a tile's
# scan input.
proc scan_chain_sinks {net parity} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend sinks [list port $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $cell] && $pin eq "SI"} {
      lappend sinks [list flop $inst $parity]
    } elseif {[string match DLL* $cell] && $pin eq "D"} {
      lappend sinks [list latch $inst $parity]
    } elseif {$cell eq "adt_tile" && [string match {scan_in\[*\]} $pin]} {
      lappend sinks [list tile $iterm $parity]
    } elseif {[regexp {^(BUF|HB)} $cell] || [regexp {^INV} $cell]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next_parity [expr {[regexp {^INV} $cell] ? 1 - $parity : $parity}]
      lappend sinks {*}[scan_chain_sinks [$output getNet] $next_parity]
    }
  }
  return $sinks
}

# TILE CHAINS
# The tile's own file gives each tile chain's output pin, length and
# polarity. Flop names hold backslashes, so lines are read by pattern.
set tile_chains {}
set tile_file [open $::env(TILE_CHAINS)]
while {[gets $tile_file line] >= 0} {
  if {[regexp {^([0-9]+) (scan_in\[[0-9]+\]) (scan_out\[[0-9]+\]) ([0-9]+) .* ([~=])$} $line -> chain in out length polarity]} {
    dict set tile_chains $in [list $chain $out $length $polarity]
  }
}
close $tile_file
if {![dict size $tile_chains]} {
  utl::error FLW 1121 "top scan chains: no chains in $::env(TILE_CHAINS)"
}

# TRACE
# Every flop inverts, as in the tile's file: a flop is written ~NAME when its
# output gives the inverse of the bit shifted in at scan_in. A lockup latch
# is written in parentheses, with ~ when it passes the inverse. A tile chain
# is written TILE:CHAIN:LENGTH, with ~ when the tile's scan input gets the
# inverse, which then turns over every polarity in the tile's own file.
set chain_lines {}
set chain_lengths {}
set latch_count 0
set visited {}
set scan_inputs {}
foreach bterm [$chain_block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> number]} {
    lappend scan_inputs [list $number $bterm]
  }
}
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry number bterm
  set net [$bterm getNet]
  set parity 0
  set elements {}
  set length 0
  set end "open"
  while {$net ne "NULL"} {
    set sinks [scan_chain_sinks $net $parity]
    if {[llength $sinks] == 0} {
      utl::error FLW 1122 "scan chain $number ends open at net [$net getName] after [llength $elements] elements"
    }
    if {[llength $sinks] > 1} {
      utl::error FLW 1129 "scan chain $number forks into [llength $sinks] scan sinks at net [$net getName] after [llength $elements] elements"
    }
    lassign [lindex $sinks 0] kind object parity
    if {$kind eq "port"} {
      set end "[$object getName] [expr {$parity ? "~" : "="}]"
      break
    }

    # Each element once, in one chain
    set key [expr {$kind eq "tile" ? "[[$object getInst] getName] [[$object getMTerm] getName]" : [$object getName]}]
    if {[dict exists $visited $key]} {
      utl::error FLW 1123 "scan chain $number: $key is reached again, from chain [dict get $visited $key]"
    }
    dict set visited $key $number

    switch $kind {
      flop {
        set parity [expr {1 - $parity}]
        lappend elements [expr {$parity ? "~" : ""}][$object getName]
        incr length
        set net [[$object findITerm QN] getNet]
      }
      latch {
        lappend elements [expr {$parity ? "~" : ""}]([$object getName])
        incr latch_count
        set net [[$object findITerm Q] getNet]
      }
      tile {
        set tile [$object getInst]
        if {![dict exists $tile_chains [[$object getMTerm] getName]]} {
          utl::error FLW 1128 "scan chain $number: [$tile getName] [[$object getMTerm] getName] starts no chain of the tile's file"
        }
        lassign [dict get $tile_chains [[$object getMTerm] getName]] tile_chain output tile_length polarity
        lappend elements [expr {$parity ? "~" : ""}][$tile getName]:$tile_chain:$tile_length
        incr length $tile_length
        if {$polarity eq "~"} {
          set parity [expr {1 - $parity}]
        }
        set net [[$tile findITerm $output] getNet]
      }
    }
  }
  if {$end eq "open"} {
    utl::error FLW 1124 "scan chain $number ends open after [llength $elements] elements"
  }
  lappend chain_lengths $length
  lappend chain_lines "$number [$bterm getName] [lindex $end 0] $length [join $elements] [lindex $end 1]"
}
if {![llength $chain_lines]} {
  utl::error FLW 1125 "top scan chains: [$chain_block getName] has no scan_in ports"
}

# COVERAGE
# Every scan flop and every chain of every tile must be on a chain.
set missing 0
foreach inst [$chain_block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell] && ![dict exists $visited [$inst getName]]} {
    incr missing
  } elseif {$cell eq "adt_tile"} {
    foreach input [dict keys $tile_chains] {
      if {![dict exists $visited "[$inst getName] $input"]} {
        incr missing
      }
    }
  }
}
if {$missing} {
  utl::error FLW 1126 "top scan chains: $missing scan flops or tile chains are on no chain"
}

# WRITE
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Written by flow/scripts/top_scan_chains.tcl from the database of [$chain_block getName]."
puts $chain_file "# chain, scan input, scan output, length in flops, elements from scan_in, polarity at scan_out"
puts $chain_file "# elements: flops (~: holds the inverse), (lockup latch), TILE:CHAIN:LENGTH (~: entered inverted)"
foreach line $chain_lines {
  puts $chain_file $line
}
close $chain_file
set mean [expr {double([::tcl::mathop::+ {*}$chain_lengths]) / [llength $chain_lengths]}]
set spread [expr {[::tcl::mathfunc::max {*}$chain_lengths] - [::tcl::mathfunc::min {*}$chain_lengths]}]
utl::info FLW 1127 [format "top scan chains: %d chains of %s flops (spread %d, %.2f%% of the mean), %d lockup latches, written to %s" \
  [llength $chain_lines] [join $chain_lengths {, }] $spread [expr {100.0 * $spread / $mean}] $latch_count $::env(SCAN_CHAIN_FILE)]
