source [file join [file dirname [info script]] slice_setup.tcl]
read_db $slice_work/5_4_mend.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_dir $slice_work/reports
set dbu [$block getDbUnitsPerMicron]

# SHARED ACCESS TRACK, FEEDER FROM THE PIN'S SIDE
# Runs after the release's mending stage (slice_mend.tcl), on its database. That stage separates two
# nets that share the first M5 track outside a macro edge when the moved net's feeder comes from the
# far side of its approach. The ECO's routes (run 9b, run 11) left the other case at the bucket table's
# write data pins: the feeder climbs on M5 from the pin's side, past the pin's height and past the
# other net's pin, turns onto M6 and comes back down the shared track to its pin, running over the
# other pin's via. Here that net's approach moves to the nearest M6 track on its own pin's side of the
# other pin, at least the release's gap of 150 nm from it, the feeder ends there, and the M5 on the
# shared track spans only the approach and the pin. Where no such track is clear, the other net leaves
# the shared track as the release's stage does it. The new metal must clear every other net by the
# release's spacing; otherwise the marker is left and named.
#
# The wire procedures and the spacings are the release mending stage's own, read from its script.
set mend_script [file join [file dirname [file normalize [info script]]] slice_mend.tcl]
set handle [open $mend_script]
set text [read $handle]
close $handle
set command ""
set procedures 0
foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} {
        uplevel #0 $command
        incr procedures
    } elseif {[regexp {^\s*set\s+(window|half_width|landing|spacing|track_gap)\s} $command]} {
        uplevel #0 $command
    }
    set command ""
}
foreach name {wire_elements def_patches write_elements element_boxes boxes_near shared_track_parts new_metal_conflict} {
    if {[info procs $name] eq ""} { error "the mending stage's script defines no procedure $name" }
}
foreach name {window half_width landing spacing track_gap} {
    if {![info exists $name]} { error "the mending stage's script sets no $name" }
}
# The patches' sizes come from a DEF of this database, written afresh.
file delete $slice_work/5_4_mend_input.def

proc approach_from_pin_side {net_names x0 y0 x1 y1} {
    global block dbu track_gap
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set low [expr {round($y0 * $dbu)}]
    set high [expr {round($y1 * $dbu)}]
    set parts {}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { return "no routed net $name" }
        foreach element [wire_elements $net] {
            lassign $element kind layer sx1 sy1 sx2 sy2
            if {$kind eq "seg" && $layer eq "M5" && $sx1 == $sx2 && abs($sx1 - $x) <= 12} { set x $sx1 }
        }
        set found [shared_track_parts $net $x $low $high]
        if {$found eq ""} { return "$name does not come in on M6 and run along the M5 track at [expr {$x / double($dbu)}] um to a pin" }
        dict set parts $name $found
        dict set parts $name net $net
    }
    lassign $net_names first second
    set moved ""
    foreach {mover other} [list $first $second $second $first] {
        set span_low [expr {min([dict get $parts $mover pin_end], [dict get $parts $mover approach_end])}]
        set span_high [expr {max([dict get $parts $mover pin_end], [dict get $parts $mover approach_end])}]
        set other_pin [dict get $parts $other pin_end]
        if {$other_pin > $span_low && $other_pin < $span_high} { set moved $mover; set kept_net $other; break }
    }
    if {$moved eq ""} { return "neither wire runs past the other net's pin" }
    set part [dict get $parts $moved]
    set net [dict get $part net]
    set pin_end [dict get $part pin_end]
    set approach_end [dict get $part approach_end]
    set other_pin [dict get $parts $kept_net pin_end]
    set feed_x [dict get $part feed_x]
    lassign [dict get $part feeder] kind layer fx1 fy1 fx2 fy2
    set feeder_far [expr {$fy1 == $approach_end ? $fy2 : $fy1}]
    # This case only: the feeder comes from the pin's side, past the pin's height.
    # side: the sign of the way from the other pin to this net's pin.
    set side [expr {$pin_end < $other_pin ? -1 : 1}]
    if {$side * ($feeder_far - $pin_end) <= 0} { return "the feeder of $moved does not come from its pin's side" }

    set replaced [list [dict get $part track] [dict get $part approach] [dict get $part feeder]]
    set kept {}
    foreach element [dict get $part elements] {
        lassign $element kind layer ex ey
        if {$element in $replaced} continue
        if {$kind eq "via" && $layer eq "M5" && $ey == $approach_end && ($ex == $x || $ex == $feed_x)} continue
        lappend kept $element
    }
    foreach element $kept {
        lassign $element kind layer ex1 ey1 ex2 ey2
        foreach point [list [list $x $approach_end] [list $feed_x $approach_end]] {
            if {[list $ex1 $ey1] eq $point || ($kind eq "seg" && [list $ex2 $ey2] eq $point)} {
                return "another branch of $moved joins its approach at $point"
            }
        }
    }

    # Candidate M6 tracks, nearest to the pin first: on the pin's side of the other pin by the gap, within
    # the feeder's span, and off the pin's own height. The feeder must keep every point where another
    # element of the net meets it.
    set pitch [[[ord::get_db_tech] findLayer M6] getPitch]
    set candidates {}
    for {set k -40} {$k <= 40} {incr k} {
        set y [expr {$approach_end + $k * $pitch}]
        if {$y == $pin_end || $side * ($y - $other_pin) < $track_gap} continue
        if {$y < min($feeder_far, $approach_end) || $y > max($feeder_far, $approach_end)} continue
        if {abs($y - $pin_end) > 2 * $dbu} continue
        lappend candidates [list [expr {abs($y - $pin_end)}] $y]
    }
    set reasons {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        set y [lindex $candidate 1]
        set cut_low [expr {min($y, $approach_end)}]
        set cut_high [expr {max($y, $approach_end)}]
        set joined ""
        foreach element $kept {
            lassign $element kind layer ex1 ey1 ex2 ey2
            set points [expr {$kind eq "seg" ? [list [list $ex1 $ey1] [list $ex2 $ey2]] : [list [list $ex1 $ey1]]}]
            foreach point $points {
                lassign $point px py
                if {$px == $feed_x && $py > $cut_low && $py <= $cut_high} { set joined $point }
            }
        }
        if {$joined ne ""} {
            lappend reasons "at [expr {$y / double($dbu)}] um another branch meets the feeder at $joined"
            continue
        }
        set added [list \
            [list seg M5 $feed_x [expr {min($feeder_far, $y)}] $feed_x [expr {max($feeder_far, $y)}] ""] \
            [list seg M6 [expr {min($feed_x, $x)}] $y [expr {max($feed_x, $x)}] $y ""] \
            [list seg M5 $x [expr {min($y, $pin_end)}] $x [expr {max($y, $pin_end)}] ""] \
            [list via M5 $feed_x $y VIA56] \
            [list via M5 $x $y VIA56]]
        set conflict [new_metal_conflict $net $added {M5 M6}]
        if {$conflict eq ""} {
            write_elements $net [concat $kept $added]
            return "mended: $moved now comes in on M6 at [expr {$y / double($dbu)}] um, [expr {abs($y - $other_pin) / double($dbu)}] um short of the pin of $kept_net"
        }
        lappend reasons "at [expr {$y / double($dbu)}] um $conflict"
    }

    # Failing that, as in the release's stage, the other net leaves the shared track: its pin's M4 stub
    # runs on to an M5 track farther out, up to four pitches, where its approach on M6 now ends and a new
    # M5 wire reaches the pin's line. The moved net's M5 then passes over that stub on another layer.
    set part [dict get $parts $kept_net]
    set other_net [dict get $part net]
    set pin_end [dict get $part pin_end]
    set approach_end [dict get $part approach_end]
    set feed_x [dict get $part feed_x]
    set stub ""
    foreach element [dict get $part elements] {
        lassign $element kind layer sx1 sy1 sx2 sy2
        if {$kind eq "seg" && $layer eq "M4" && $sy1 == $pin_end && $sy2 == $pin_end && ($sx1 == $x || $sx2 == $x)} { set stub $element }
    }
    if {$stub eq ""} { return "no clear M6 track for the approach of $moved, and $kept_net has no M4 stub on the track: [join $reasons {; }]" }
    lassign $stub kind layer sx1 sy1 sx2 sy2 ext
    set outward [expr {$sx1 < $x || $sx2 < $x ? 1 : -1}]
    set pin_x [expr {$sx1 == $x ? $sx2 : $sx1}]
    set removed [list $stub [dict get $part track] [dict get $part approach]]
    set kept {}
    foreach element [dict get $part elements] {
        lassign $element kind layer ex ey
        if {$element in $removed} continue
        if {$kind eq "via" && $ex == $x && ($ey == $approach_end || $ey == $pin_end)} continue
        lappend kept $element
    }
    set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
    for {set step 1} {$step <= 4} {incr step} {
        set x2 [expr {$x + $outward * $step * $m5_pitch}]
        set added [list \
            [list seg M4 $pin_x $pin_end $x2 $pin_end $ext] \
            [list seg M5 $x2 [expr {min($approach_end, $pin_end)}] $x2 [expr {max($approach_end, $pin_end)}] ""] \
            [list seg M6 [expr {min($feed_x, $x2)}] $approach_end [expr {max($feed_x, $x2)}] $approach_end ""] \
            [list via M4 $x2 $pin_end VIA45] \
            [list via M5 $x2 $approach_end VIA56]]
        set conflict [new_metal_conflict $other_net $added {M4 M5 M6}]
        if {$conflict eq ""} {
            write_elements $other_net [concat $kept $added]
            return "mended: $kept_net now reaches its pin on the M5 track at [expr {$x2 / double($dbu)}] um, $step pitches out"
        }
        lappend reasons "$kept_net $step pitches out: $conflict"
    }
    return "no clear track: [join $reasons {; }]"
}

# The markers that the release's mending left, from its report.
set handle [open $report_dir/mend.rpt]
set left {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^left: Short on M5 at ([-0-9.]+) ([-0-9.]+) \((net:\S+) (net:\S+)\): the feeder of} $line -> x0 y0 a b]} {
        lappend left [list $x0 $y0 [string range $a 4 end] [string range $b 4 end]]
    }
}
close $handle
# The marker's box from the router's report.
set boxes [dict create]
set handle [open $report_dir/eco_drc.rpt]
set sources ""
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer M5} $line -> x0 y0 x1 y1]} {
        dict set boxes "$x0 $y0" [list $x0 $y0 $x1 $y1]
    }
}
close $handle
set lines {}
foreach marker $left {
    lassign $marker x0 y0 a b
    if {![dict exists $boxes "$x0 $y0"]} { error "the router's report has no M5 marker at $x0 $y0" }
    set result [approach_from_pin_side [list $a $b] {*}[dict get $boxes "$x0 $y0"]]
    lappend lines "[expr {[string match mended* $result] ? "" : "left: "}]Short on M5 at $x0 $y0 ($a $b): $result"
}
set out [open $report_dir/hash_select_mend.rpt w]
puts $out "Markers that the release's mending left with a feeder from the pin's side: [llength $left]"
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
write_db $slice_work/5_4_mend.odb
