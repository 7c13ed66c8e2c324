utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(ADT_ROOT)/flow/scripts/top_pre_cts.tcl

repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
log_cmd clock_tree_synthesis {*}$::env(CTS_ARGS)

# BUFFERS BACK TO THEIR SINKS
# The tree builder keeps its buffers out of every block's bounding box. A
# tile's box covers the pocket in its notch, so it moved the pockets' leaf
# buffers into the channels or onto the core's north edge, up to 45 um from
# their flops, where the legalizer found no site (DPL-0036). Each buffer it
# added goes to the centre of its loads, leaves first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set builder_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|clkload)} [$inst getName]]} {
    lappend builder_cells $inst
  }
}
set moved 0
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $builder_cells {
    set xs {}
    set ys {}
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    } else {
      # A dummy load stands beside the buffer that drives it
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
          lassign [[[$iterm getNet] getFirstOutput] getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $centre_x) + abs($y - $centre_y) > 10 * $dbu} {
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      incr moved
    }
  }
}
utl::info FLW 1130 "top clock: $moved moves of the tree builder's buffers to their loads"

estimate_parasitics -placement
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

source $::env(ADT_ROOT)/flow/scripts/top_post_cts.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
file copy -force $::env(RESULTS_DIR)/4_1_cts.odb $::env(RESULTS_DIR)/4_cts.odb
