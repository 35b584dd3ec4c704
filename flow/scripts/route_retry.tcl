# DETAILED ROUTE WITH RETRIES
# After an ECO the router finds access points again for every pin, and a pin next to a new cell or a
# new wire can lose the one that its old wire ends on: the router then stops with DRT-1231 on a net that
# was not touched. Both levels' ECOs route through this procedure.
#
# The stage writes its database before the first try. A retry starts from that database in a new
# session, since an aborted run leaves its access points and partial work in the session's database;
# the nets of every pin that the router has named so far lose their wires there, and the router runs
# again, three tries in all. A rebuild from the same database therefore repeats, retries included.
# The router's messages are read from a copy taken while it runs, since the log file is written through
# a buffer and can lag behind the error.
#
set ::route_retry_dir [file dirname [file normalize [info script]]]

# saved: the database written before the first try. finish: Tcl run in the session whose route
# succeeded, which writes the stage's database; it is written out with its values, as it runs in
# another session after a retry. The other arguments go to detailed_route as they are.
proc detailed_route_with_retries {saved finish args} {
  write_db $saved
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    uplevel #0 $finish
    return
  }
  set named {}
  for {set attempt 2} {1} {incr attempt} {
    set pins [route_retry_pins $output]
    if {![llength $pins]} {
      error "detailed route, try [expr {$attempt - 1}]: $message"
    }
    if {$attempt > 3} {
      error "detailed route: still no access point at [join $pins { }] after [expr {$attempt - 1}] tries"
    }
    lappend named {*}$pins
    set log [file rootname $saved]_retry$attempt.log
    set pin_file [file rootname $saved]_retry$attempt.pins
    file delete $pin_file
    puts "Detailed route, try $attempt: from $saved in a new session, with the wires of [llength $named] named pins' nets taken up; log $log"
    set status [catch {
      exec env ROUTE_SAVED=$saved ROUTE_PINS=$named ROUTE_ARGS=$args ROUTE_FINISH=$finish ROUTE_PIN_FILE=$pin_file \
        openroad -no_init -no_splash -exit -threads [sta::thread_count] -log $log \
        [file join $::route_retry_dir route_retry_session.tcl] >@ stdout 2>@ stderr
    } message]
    if {!$status} {
      return
    }
    # The session writes the pins that its router named and exits with 3; any other failure stops here.
    if {![file exists $pin_file]} {
      error "detailed route, try $attempt: the session failed without naming a pin ($message); see $log"
    }
    set handle [open $pin_file]
    set output [read $handle]
    close $handle
  }
}

# The pins that the router's messages name as having no access point, once each.
proc route_retry_pins {output} {
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# The nets of the named pins lose their wires.
proc route_retry_take_up {pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed route: no instance for the pin $pin that the router names"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route: the pin $pin that the router names is on no net"
    }
    set net [$iterm getNet]
    puts "No access point at $pin: [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
