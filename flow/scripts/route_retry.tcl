# DETAILED ROUTE WITH RETRIES
# After an ECO the router finds access points again for every pin, and a pin next to a new cell or a
# new wire can lose the one that its old wire ends on: the router then stops with DRT-1231 on a net that
# was not touched. The net of each pin that the router names loses its wires, and the router runs
# again, three times at most. The router's messages are read from a copy taken while it runs, since
# the log file is written through a buffer and can lag behind the error. The arguments go to
# detailed_route as they are.
proc detailed_route_with_retries {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 3 || ![llength $pins]} {
      error "detailed route: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route: no instance for the pin $pin that the router names"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "No access point at $pin: [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
