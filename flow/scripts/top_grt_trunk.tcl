utl::set_metrics_stage "globalroute_trunk__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# CLOCK TRUNK, ROUTED ALONE
# The trunk's nets (the outputs of clk_trunk and the clk_spine buffers,
# the nets that scripts/check_clock_trunk.py judges) are routed here with
# no other net, so that their routes follow the shortest path on the clock
# layers. With every net routed together, the router's congestion
# iterations took clk_spine's west half down M7 to the die's south margin
# and back (round 18, and round 22 in its first route, before any repair):
# the spine's M4 and M6 are full of signal wires there, and a detour of
# about 150 um through the free margin costs the router less than a few
# full edges. top_grt.tcl puts these routes in place of the ones that the
# full route gives the same nets. The router cannot route a second time
# in one session (GRT-0228, an edge's usage underflows), so this is a
# session of its own.
set block [ord::get_db_block]
set trunk {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_(trunk|spine\w*)$} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend trunk [[$iterm getNet] getName]
    }
  }
}
if {[llength $trunk] != 4} {
  utl::error FLW 1191 "top trunk route: [llength $trunk] trunk nets found, four expected: $trunk"
}
utl::info FLW 1192 "top trunk route: routing [join [lsort $trunk] {, }] alone"

pin_access
set_nets_to_route $trunk
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
write_global_route_segments $::env(RESULTS_DIR)/5_1_grt_trunk.segs
write_guides $::env(RESULTS_DIR)/5_1_grt_trunk.guide
