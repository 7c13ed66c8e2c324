source $::env(ADT_ROOT)/flow/scripts/top_geometry.tcl

# DIE FROM THE TILE
# Two rows of four tiles about the spine, with the column channels between
# them and a margin all round. The core is the tile array itself.
set margin $::top::margin
set margin_x $::top::margin_x
set ::env(DIE_AREA) [list 0 0 $::top::die_width $::top::die_height]
set ::env(CORE_AREA) [list $margin_x $margin [expr {$::top::die_width - $margin_x}] [expr {$::top::die_height - $margin}]]
utl::info FLW 958 [format "top die: tile %.3f x %.3f um with a %.3f x %.3f um notch, die %.3f x %.3f um" \
  $::top::tile_width $::top::tile_height $::top::notch_width $::top::notch_depth $::top::die_width $::top::die_height]
