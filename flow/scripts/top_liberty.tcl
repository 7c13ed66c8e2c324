# One corner (SS or FF) a session, because with several corners loaded every
# view gets the slow clock-to-output
set corner $::env(TOP_CORNER)
set platform /opt/orfs/flow/platforms/asap7
set adt_root [file normalize [file join [file dirname [info script]] .. ..]]

# LIBRARIES
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach sram {fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $::env(TOP_TILE_VIEWS)/adt_tile_[string tolower $corner].lib

# TOP
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $adt_root/constraints/adt_top_view.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

write_timing_model -library_name adt_top_[string tolower $corner] -cell_name adt_top \
  $::env(TOP_VIEWS)/adt_top_[string tolower $corner].lib
