source [file join [file dirname [info script]] slice_setup.tcl]
load_slice 2_2_macros.odb slow

if {[info exists ::env(FOOTPRINT)]} {
    source [file join [file dirname [info script]] footprint.tcl]
    footprint_pins
} else {
    # PIN ORDER
    # Every pin is on the east edge, which faces the spine. Requests and results come first from the
    # south end, which is the die edge of the pipeline. The clock is at the middle and the rest lies
    # north of it.
    set block [ord::get_db_block]
    proc bus_pins {name} {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[regexp "^${name}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - bit]} {
                lappend found [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
            }
        }
        if {![llength $found]} { error "no pin $name" }
        return [lmap pin [lsort -integer -index 0 $found] { lindex $pin 1 }]
    }
    set south {}
    foreach name {req_valid req_data res_valid res_data} { lappend south {*}[bus_pins $name] }
    set north {}
    foreach name {wr_valid wr_select wr_addr wr_data wr_done rst_n scan_en test_mode scan_in scan_out} {
        lappend north {*}[bus_pins $name]
    }
    if {[llength $south] + [llength $north] + 1 != [llength [$block getBTerms]]} { error "pins left out of the order" }

    # PLACEMENT ON M6
    # Pins lie on every second M6 track (0.128 um apart), from the first track above the core's south edge.
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set east [expr {[$die xMax] / double($dbu)}]
    set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set track_offset 0.016
    set track_pitch 0.064
    set pin_size {0.4 0.032}
    set first [expr {int(ceil(($core_south - $track_offset) / $track_pitch))}]
    foreach pin $south {
        place_pin -pin_name $pin -layer M6 -location [list $east [expr {$track_offset + $first * $track_pitch}]] \
            -pin_size $pin_size -force_to_die_boundary
        incr first 2
    }
    set middle [expr {int(round(([$die yMax] / double($dbu) / 2 - $track_offset) / $track_pitch))}]
    if {$first > $middle - 8} { error "request and result pins reach the clock pin" }
    place_pin -pin_name clk -layer M6 -location [list $east [expr {$track_offset + $middle * $track_pitch}]] \
        -pin_size $pin_size -force_to_die_boundary
    set next [expr {$middle + 8}]
    foreach pin $north {
        place_pin -pin_name $pin -layer M6 -location [list $east [expr {$track_offset + $next * $track_pitch}]] \
            -pin_size $pin_size -force_to_die_boundary
        incr next 2
    }
}

write_db $slice_work/2_3_pins.odb
