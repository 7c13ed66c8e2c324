# DETAILED ROUTE, TRIED AGAIN ON PINS WITHOUT ACCESS POINTS
# On routed databases of the top (rounds 15 and 17, in the buffer ECO and
# in the continued route) the detailed router stopped eight to ten minutes
# into its first iteration (DRT-1231) on the scan enable pin of a flop in
# the event port, a pin whose net was routed and that nothing had touched;
# pin_access alone on the same database found an access point for it. The
# pins that the router names so have their nets' wires taken off, and the
# route starts again, four tries at most. The router writes the database
# only at its end, so a stopped try leaves the wires as they were. The
# flow's run target copies the session's output into the stage's log,
# which is where the pins are read.
#
# label: the step's name for messages; log: that step's log; args: the
# arguments of detailed_route. Returns the names of the freed nets.
proc top_detailed_route_retry {label log args} {
  if {![file exists $log]} {
    utl::error FLW 1210 "$label: no log at $log to read stopped pins from"
  }
  set block [ord::get_db_block]
  set freed_nets {}
  for {set try 1} {1} {incr try} {
    set failed [catch {detailed_route {*}$args} message]
    if {!$failed} {
      return $freed_nets
    }
    if {![string match *DRT-1231* $message] || $try >= 4} {
      utl::error FLW 1211 "$label: the router stopped ($message) on try $try"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set freed 0
    foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 1212 "$label: the router named $pin, which is not in the design"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && [lsearch -exact $freed_nets [$net getName]] < 0} {
        odb::dbWire_destroy [$net getWire]
        lappend freed_nets [$net getName]
        incr freed
      }
    }
    if {$freed == 0} {
      utl::error FLW 1213 "$label: the router stopped on pins without access points, and no wire is left to take off"
    }
    utl::warn FLW 1214 "$label: try $try stopped on a pin without access points; $freed more nets to route again ([join $freed_nets {, }])"
  }
}
