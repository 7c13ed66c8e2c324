set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]

set scan_exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set scan_exclude $::env(SCAN_EXCLUDE)
}

# FIND PLAIN FLOPS
# Flops whose names match SCAN_EXCLUDE (synchronizers) stay off the chains.
set plain_flops {}
set left_out 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQN* $master_name]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr left_out
  } else {
    lappend plain_flops $inst
  }
}

# REBUILD AS SCAN FLOPS
# SDFHx1 has two pins more than DFFHQN, so swapMaster refuses it and each flop
# is rebuilt under its own name and in its own module, with the threshold
# voltage it had. SI stays open until the chains are stitched after global
# placement.
set swapped 0
set swapped_area_before 0
set swapped_area_after 0
foreach inst $plain_flops {
  set name [$inst getName]
  set master [$inst getMaster]
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  set scan_master [$scan_db findMaster SDFHx1_ASAP7_75t_$vt]

  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set module [$inst getModule]

  incr swapped_area_before [expr {[$master getWidth] * [$master getHeight]}]
  incr swapped_area_after [expr {[$scan_master getWidth] * [$scan_master getHeight]}]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name 0 $module]
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm CLK] connect $clock_net
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

set dbu [$scan_block getDbUnitsPerMicron]
utl::info FLW 902 [format "scan swap: %d flops to SDFHx1, %d left out, cell area +%.1f um2" \
  $swapped $left_out \
  [expr {double($swapped_area_after - $swapped_area_before) / $dbu / $dbu}]]
