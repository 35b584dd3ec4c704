# ONE RETRY OF AN ECO'S DETAILED ROUTE
# Started by detailed_route_with_retries (route_retry.tcl) in a new session: it reads the database that
# the stage wrote before its first try, takes up the wires of the nets whose pins the router has named,
# and routes. On success it runs the stage's finishing commands, which write the stage's database. If
# the router names pins again, they go to ROUTE_PIN_FILE and the session exits with 3.
source [file join [file dirname [file normalize [info script]]] route_retry.tcl]
foreach name {ROUTE_SAVED ROUTE_PINS ROUTE_ARGS ROUTE_FINISH ROUTE_PIN_FILE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(ROUTE_SAVED)
route_retry_take_up $::env(ROUTE_PINS)
utl::teeStringBegin
set failed [catch {detailed_route {*}$::env(ROUTE_ARGS)} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [route_retry_pins $output]
  if {[llength $pins]} {
    set handle [open $::env(ROUTE_PIN_FILE) w]
    puts $handle $output
    close $handle
    puts "Detailed route stopped again, at [join $pins { }]"
    exit 3
  }
  error "detailed route: $message"
}
uplevel #0 $::env(ROUTE_FINISH)
