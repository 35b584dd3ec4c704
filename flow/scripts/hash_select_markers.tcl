# MARKERS LEFT BY AN ECO'S ROUTE
# The release's mending stage handles the router's markers at a macro's pins of one known shape; the
# hash select ECO's first sign-off found another (hold_data[8] shorted to hold_data[9] at the bucket
# table's write data pins), which that stage left. After the ECO's route, each net under a marker in
# the router's report loses its wires and is routed again on its guide, twice at most. A marker that
# stays is left to the mending stage, and the sign-off's routing check judges what remains.
proc hash_select_marker_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    # The router writes no report when it leaves no marker.
    if {![file exists $report]} { return $nets }
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [$block findNet [string range $source 4 end]]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            dict set nets [$net getName] $net
        }
    }
    close $handle
    return $nets
}

proc hash_select_clear_markers {report route_args} {
    for {set pass 1} {$pass <= 2} {incr pass} {
        set nets [hash_select_marker_nets $report]
        if {![dict size $nets]} {
            puts "Router markers: none left"
            return
        }
        puts "Router markers, pass $pass: [dict size $nets] nets routed again: [dict keys $nets]"
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route {*}$route_args
    }
    puts "Router markers after two passes: [dict keys [hash_select_marker_nets $report]]"
}
