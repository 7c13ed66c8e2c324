source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Modules are found by the RTL name in front of the '$' that synthesis adds
# to each copy, so that a renamed instance still lands in its pocket.
proc modules_named {pattern} {
  set found {}
  foreach module [[ord::get_db_block] getModules] {
    set rtl_name [lindex [split [$module getName] {$}] 0]
    if {[string match $pattern $rtl_name]} {
      lappend found $module
    }
  }
  return $found
}

# Leaf instances of a module and of every module below it.
proc module_leaves {module} {
  set leaves [$module getInsts]
  foreach child [$module getChildren] {
    lappend leaves {*}[module_leaves [$child getMaster]]
  }
  return $leaves
}

# FENCES
# Each entry is a region in um and the RTL modules that it holds. A pocket
# is both notches of its column and the spine between them. The register
# port front end and the TAP take the south end of P2, above their pins, and
# the rest of P2 holds the register file and BIST. Stage B and the column
# registers are placed under the tile pins beforehand and stay outside every
# fence.
set south_end $::env(TOP_SOUTH_END)
set fences {}
foreach entry $::env(TOP_FENCES) {
  lassign [split $entry :] name modules
  if {![regexp {^P([0-3])(_south)?$} $name -> column south]} {
    utl::error FLW 961 "top fences: $name is not a pocket"
  }
  lassign [pocket_box $column] x0 y0 x1 y1
  if {$south ne ""} {
    set y1 [expr {$y0 + $south_end}]
  } elseif {[string match *${name}_south* $::env(TOP_FENCES)]} {
    set y0 [expr {$y0 + $south_end}]
  }
  lappend fences $name [list $x0 $y0 $x1 $y1] [split $modules ,]
}

set total 0
foreach {name box patterns} $fences {
  set insts [dict create]
  foreach pattern $patterns {
    set modules [modules_named $pattern]
    if {![llength $modules]} {
      utl::error FLW 962 "top fences: no module matches $pattern for $name"
    }
    foreach module $modules {
      foreach inst [module_leaves $module] {
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getGroup] eq "NULL"} {
          dict set insts $inst 1
        }
      }
    }
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap um $box {expr {round($um * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set area 0
  foreach inst [dict keys $insts] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign $box x0 y0 x1 y1
  utl::info FLW 963 [format "top fences: %s at %.2f %.2f %.2f %.2f um holds %d cells, %.0f um2 (%s)" \
    $name $x0 $y0 $x1 $y1 [dict size $insts] [expr {$area / $dbu / $dbu}] [join $patterns " "]]
  incr total [dict size $insts]
}
utl::info FLW 964 "top fences: $total cells fenced in [expr {[llength $fences] / 3}] regions"

# The table stays in the database, so that legalization can put the cells
# that repair adds inside these modules into their fences.
odb::dbStringProperty_create $block top_fences $::env(TOP_FENCES)
