source [file join [file dirname [info script]] slice_setup.tcl]
read_db $slice_work/5_3_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_dir $slice_work/reports
set dbu [$block getDbUnitsPerMicron]

# MACRO PIN ACCESS MENDING
# The fakeram macros cover their whole outline with M4 obstruction, pins included, and their pins lie
# 0.528 um apart on one edge. The router reaches such a pin by a short M4 stub and a VIA45 on the first
# M5 track outside the edge. Where it came down to that track from one more VIA45 between two pins, as
# the second pass did at the bucket table's wd_in[8] beside an M6 strap, that via's M4 landing reaches 19 nm
# into the macro: a short to its obstruction, which the router's passes did not clear. Where the ECO's
# router report names such a short, the net's detour between its pin and its nearest M5 wire is
# replaced by a straight M4 wire on the pin's own line to that M5 wire, which is stretched to meet it.
# The wires of other nets must leave room for the new ones; otherwise the marker is left and named.
# A DEF of this run's database gives the patches' sizes, so one left by an earlier run goes first.
file delete $slice_work/5_4_mend_input.def
set window [expr {round(0.5 * $dbu)}]
set half_width 12
set landing 23
set spacing 24

# The ECO's router report holds the markers; an ECO that found nothing to do routed nothing and wrote
# none, and the router's own report then stands.
set report_name $report_dir/eco_drc.rpt
if {![file exists $report_name]} {
    set report_name $report_dir/route_drc.rpt
}
set markers {}
set report [open $report_name]
set type ""
set sources ""
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lappend markers [list [string trim $type] [string trim $sources] $x0 $y0 $x1 $y1 $layer]
    } elseif {[string trim $line] ne ""} {
        error "unparsed line in [file tail $report_name]: $line"
    }
}
close $report
puts "Router markers in [file tail $report_name]: [llength $markers]"

# WIRES AS ELEMENTS
# A routed wire is read as segments {seg LAYER x1 y1 x2 y2 EXT1}, vias {via LAYER x y VIA} and patches
# {rect LAYER x y}, each a path of its own, as the router writes them. The decoder gives no patch's
# size to Tcl, so a net that is written again takes its patches' sizes from a DEF of the database.
# Patches stay out of the clearance check: the router puts them only on a wire's own end or via.
proc wire_elements {net} {
    set elements {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set points {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set points {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set ext ""
            } else {
                lassign [$decoder getPoint_ext] x y ext
            }
            lappend points [list $x $y $ext]
            if {[llength $points] == 2} {
                lassign [lindex $points 0] x1 y1 ext1
                lappend elements [list seg $layer $x1 $y1 $x $y $ext1]
                set points [list [list $x $y ""]]
            }
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lassign [lindex $points end] x y
            lappend elements [list via $layer $x $y [[$decoder getTechVia] getName]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign [lindex $points end] x y
            lappend elements [list rect $layer $x $y]
        } elseif {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } else {
            error "wire of [$net getName]: decoder operation $op is not handled"
        }
    }
    return $elements
}

proc def_patches {net_name} {
    set def_name $::slice_work/5_4_mend_input.def
    if {![file exists $def_name]} {
        write_def $def_name
    }
    set patches [dict create]
    set def [open $def_name]
    set found 0
    while {[gets $def line] >= 0} {
        if {!$found} {
            if {[string first "- $net_name " [string trimleft $line]] == 0} { set found 1 } else continue
        }
        foreach {all layer x y dx1 dy1 dx2 dy2} [regexp -all -inline \
                {(M\d+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
            dict lappend patches "$layer $x $y" [list $dx1 $dy1 $dx2 $dy2]
        }
        if {[string match "*;" [string trimright $line]]} break
    }
    close $def
    if {!$found} { error "net $net_name is not in $def_name" }
    return $patches
}

proc write_elements {net elements} {
    set tech [ord::get_db_tech]
    set patches [def_patches [$net getName]]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach element $elements {
        lassign $element kind layer
        $encoder newPath [$tech findLayer $layer] ROUTED
        switch $kind {
            seg {
                lassign $element kind layer x1 y1 x2 y2 ext1
                if {$ext1 eq ""} {
                    $encoder addPoint $x1 $y1
                } else {
                    $encoder addPoint $x1 $y1 $ext1
                }
                $encoder addPoint $x2 $y2
            }
            via {
                lassign $element kind layer x y name
                $encoder addPoint $x $y
                $encoder addTechVia [$tech findVia $name]
            }
            rect {
                lassign $element kind layer x y
                set key "$layer $x $y"
                if {![dict exists $patches $key] || ![llength [dict get $patches $key]]} {
                    error "[$net getName]: no patch at $key in the DEF"
                }
                lassign [lindex [dict get $patches $key] 0] dx1 dy1 dx2 dy2
                dict set patches $key [lrange [dict get $patches $key] 1 end]
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $encoder end
}

# The metal that an element puts on a layer, as {x1 y1 x2 y2}, for the clearance check.
proc element_boxes {element layer} {
    lassign $element kind own
    set boxes {}
    if {$kind eq "seg" && $own eq $layer} {
        lassign $element kind own x1 y1 x2 y2
        set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
        lappend boxes [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
    } elseif {$kind eq "via"} {
        lassign $element kind own x y name
        set via [[ord::get_db_tech] findVia $name]
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

proc boxes_near {a b gap} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# One marker: returns what was done, or why nothing was.
proc straighten_pin_access {macro net_name marker_y} {
    global block dbu window half_width landing spacing
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { return "no routed net $net_name" }
    set pin ""
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} { set pin $iterm }
    }
    if {$pin eq ""} { return "$net_name has no pin on [$macro getName]" }
    set box [$macro getBBox]
    set pin_box [$pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {abs([$pin_box xMax] - [$box xMax]) <= $half_width} {
        set edge [$box xMax]
        set side 1
    } elseif {abs([$pin_box xMin] - [$box xMin]) <= $half_width} {
        set edge [$box xMin]
        set side -1
    } else {
        return "pin [[$pin getMTerm] getName] is not on a side edge"
    }
    set low [expr {min($marker_y, $pin_y) - round(0.3 * $dbu)}]
    set high [expr {max($marker_y, $pin_y) + round(0.3 * $dbu)}]
    set area [list [expr {$side > 0 ? $edge - $window : $edge}] $low [expr {$side > 0 ? $edge + $window : $edge + $window}] $high]
    set elements [wire_elements $net]

    # The pin's stub: the M4 segment that starts on the pin.
    set stub ""
    foreach element $elements {
        lassign $element kind layer x1 y1 x2 y2 ext1
        if {$kind eq "seg" && $layer eq "M4" && $y1 == $pin_y && $y2 == $pin_y
                && ([inside $x1 $y1 [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
                    || [inside $x2 $y2 [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]])} {
            set stub $element
        }
    }
    if {$stub eq ""} { return "no M4 stub of $net_name on its pin" }
    lassign $stub kind layer x1 y1 x2 y2 ext1
    set pin_end [expr {$side * $x1 < $side * $x2 ? [list $x1 $ext1] : [list $x2 ""]}]

    # The nearest M5 wire of the net that leaves the area, at least 0.1 um outside the edge.
    set trunk ""
    foreach element $elements {
        lassign $element kind layer x1 y1 x2 y2
        if {$kind ne "seg" || $layer ne "M5" || $x1 != $x2} continue
        if {$side * ($x1 - $edge) < round(0.1 * $dbu)} continue
        set in1 [inside $x1 $y1 $area]
        set in2 [inside $x2 $y2 $area]
        if {$in1 == $in2} continue
        if {$trunk eq "" || abs($x1 - $edge) < abs([lindex $trunk 2] - $edge)} { set trunk $element }
    }
    # A net can also come up to the pin's line from below the marker and turn back to the edge there, as
    # the 1.2 slice's ECO route did at the bucket table's wd_in[8], with no M5 wire leaving the area. Its
    # nearest M5 wire outside the edge that ends on the marker's line is then the trunk, and only what lies
    # between the marker's line and the pin's goes.
    if {$trunk eq ""} {
        foreach element $elements {
            lassign $element kind layer x1 y1 x2 y2
            if {$kind ne "seg" || $layer ne "M5" || $x1 != $x2} continue
            if {$side * ($x1 - $edge) < round(0.1 * $dbu)} continue
            if {$y1 != $marker_y && $y2 != $marker_y} continue
            if {$trunk eq "" || abs($x1 - $edge) < abs([lindex $trunk 2] - $edge)} { set trunk $element }
        }
        if {$trunk eq ""} { return "no M5 wire of $net_name leaves the area of its pin or ends on the marker's line" }
        set low [expr {min($marker_y, $pin_y) - $landing}]
        set high [expr {max($marker_y, $pin_y) + $landing}]
        set area [list [expr {$side > 0 ? $edge - $window : $edge}] $low [expr {$side > 0 ? $edge + $window : $edge + $window}] $high]
    }
    lassign $trunk kind layer trunk_x ty1 tx2 ty2
    set outer [expr {[inside $trunk_x $ty1 $area] ? $ty2 : $ty1}]

    # Everything else of the net that lies within the pin edge and the trunk, in the area, goes. None of it
    # may touch a part of the net that stays.
    set strip [list [expr {min($edge, $trunk_x) - $landing}] $low [expr {max($edge, $trunk_x) + $landing}] $high]
    set kept {}
    set removed {}
    foreach element $elements {
        if {$element eq $trunk} continue
        lassign $element kind layer x1 y1 x2 y2
        set points [expr {$kind eq "seg" ? [list [list $x1 $y1] [list $x2 $y2]] : [list [list $x1 $y1]]}]
        set all 1
        foreach point $points { if {![inside {*}$point $strip]} { set all 0 } }
        if {$all} { lappend removed $element } else { lappend kept $element }
    }
    foreach element $removed {
        lassign $element kind layer x1 y1 x2 y2
        foreach other $kept {
            lassign $other okind olayer ox1 oy1 ox2 oy2
            foreach point [list [list $x1 $y1] [expr {$kind eq "seg" ? [list $x2 $y2] : [list $x1 $y1]}]] {
                if {[lrange $point 0 1] eq [list $ox1 $oy1] || ($okind eq "seg" && [lrange $point 0 1] eq [list $ox2 $oy2])} {
                    return "the detour of $net_name joins another branch of the net at $point"
                }
            }
        }
    }

    # The new wires.
    lassign $pin_end start_x start_ext
    set added [list \
        [list seg M5 $trunk_x $outer $trunk_x $pin_y ""] \
        [list seg M4 $start_x $pin_y $trunk_x $pin_y $start_ext] \
        [list via M4 $trunk_x $pin_y VIA45]]

    # Clearance to every other net's metal on M4 and M5 near the new wires.
    set reach [list [expr {[lindex $strip 0] - $window}] [expr {$low - $window}] [expr {[lindex $strip 2] + $window}] [expr {$high + $window}]]
    foreach other_net [$block getNets] {
        if {$other_net eq $net || [$other_net getWire] eq "NULL"} continue
        set near 0
        foreach guide [$other_net getGuides] {
            set g [$guide getBox]
            if {[boxes_near [list [$g xMin] [$g yMin] [$g xMax] [$g yMax]] $reach 0]} { set near 1; break }
        }
        if {!$near} continue
        foreach element [wire_elements $other_net] {
            foreach layer {M4 M5} {
                foreach theirs [element_boxes $element $layer] {
                    foreach new $added {
                        if {[lindex $new 0] eq "seg" && [lindex $new 1] eq "M5"} {
                            set new [list seg M5 $trunk_x [expr {min($outer, $pin_y)}] $trunk_x [expr {max($outer, $pin_y)}] ""]
                        }
                        foreach ours [element_boxes $new $layer] {
                            if {[boxes_near $ours $theirs $spacing]} {
                                return "[$other_net getName] on $layer lies within $spacing nm of the new wire"
                            }
                        }
                    }
                }
            }
        }
    }
    write_elements $net [concat $kept [list [lindex $added 0]] [lrange $added 1 end]]
    return "mended: $net_name now runs on M4 along its pin's line from [expr {double($start_x) / $dbu}] to [expr {double($trunk_x) / $dbu}] um, and [llength $removed] elements of its detour are gone"
}

# SHARED ACCESS TRACK
# Two pins of a macro side edge, 0.528 um apart, can both be reached on the first M5 track outside the
# edge, each net coming in on M6 and running along that track to its pin. Where the approach of one net
# lies before the other's pin, the two M5 wires overlap: a short that the router's passes did not clear,
# as in the fifth pass at the bucket table's wd_in[7] and wd_in[8]. The net whose wire runs past the other
# pin gets its M6 approach moved to the first M6 track at least 150 nm beyond that pin, and its feeder on
# M5 is stretched to meet it. The new metal must clear every other net; otherwise the marker is left.
set track_gap 150

proc shared_track_parts {net x low high} {
    set elements [wire_elements $net]
    set track ""
    foreach element $elements {
        lassign $element kind layer x1 y1 x2 y2
        if {$kind eq "seg" && $layer eq "M5" && $x1 == $x && $x2 == $x && min($y1, $y2) < $high && max($y1, $y2) > $low} {
            set track $element
        }
    }
    if {$track eq ""} { return "" }
    lassign $track kind layer x1 y1 x2 y2
    set pin_end ""
    set approach_end ""
    foreach end [list $y1 $y2] {
        foreach element $elements {
            lassign $element kind layer ex ey name
            if {$kind eq "via" && $ex == $x && $ey == $end} {
                if {$layer eq "M4"} { set pin_end $end } elseif {$layer eq "M5"} { set approach_end $end }
            }
        }
    }
    if {$pin_end eq "" || $approach_end eq ""} { return "" }
    set approach ""
    foreach element $elements {
        lassign $element kind layer x1 y1 x2 y2
        if {$kind eq "seg" && $layer eq "M6" && $y1 == $approach_end && $y2 == $approach_end && ($x1 == $x || $x2 == $x)} {
            set approach $element
        }
    }
    if {$approach eq ""} { return "" }
    lassign $approach kind layer x1 y1 x2 y2
    set feed_x [expr {$x1 == $x ? $x2 : $x1}]
    set feeder ""
    foreach element $elements {
        lassign $element kind layer x1 y1 x2 y2
        if {$kind eq "seg" && $layer eq "M5" && $x1 == $feed_x && $x2 == $feed_x && ($y1 == $approach_end || $y2 == $approach_end)} {
            set feeder $element
        }
    }
    if {$feeder eq ""} { return "" }
    return [list elements $elements track $track pin_end $pin_end approach_end $approach_end approach $approach \
        feed_x $feed_x feeder $feeder]
}

# Metal of other nets, signal and supply, within the spacing of the new elements on the given layers: the
# first such net, or nothing. A supply net's via is taken by its whole outline on every layer, and its
# metal is kept two pitches away.
proc new_metal_conflict {net added layers} {
    global block spacing
    set tech [ord::get_db_tech]
    set boxes {}
    foreach element $added {
        foreach layer $layers {
            foreach box [element_boxes $element $layer] { lappend boxes $layer $box }
        }
    }
    set reach {}
    foreach {layer box} $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$reach eq ""} { set reach $box }
        lassign $reach rx0 ry0 rx1 ry1
        set reach [list [expr {min($rx0, $bx0)}] [expr {min($ry0, $by0)}] [expr {max($rx1, $bx1)}] [expr {max($ry1, $by1)}]]
    }
    lassign $reach rx0 ry0 rx1 ry1
    set reach [list [expr {$rx0 - 1000}] [expr {$ry0 - 1000}] [expr {$rx1 + 1000}] [expr {$ry1 + 1000}]]
    foreach other_net [$block getNets] {
        if {$other_net eq $net} continue
        if {[$other_net getSigType] in {POWER GROUND}} {
            foreach swire [$other_net getSWires] {
                foreach sbox [$swire getWires] {
                    set theirs [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    if {![boxes_near $theirs $reach 0]} continue
                    set their_layer [expr {[$sbox isVia] ? "" : [[$sbox getTechLayer] getName]}]
                    foreach {layer ours} $boxes {
                        # Supply straps are wide, and wide metal needs more room than the layer's least spacing.
                        set gap [expr {max($spacing, 2 * [[$tech findLayer $layer] getPitch])}]
                        if {($their_layer eq "" || $their_layer eq $layer) && [boxes_near $ours $theirs $gap]} {
                            return "[$other_net getName] on $layer lies within $gap nm"
                        }
                    }
                }
            }
            continue
        }
        if {[$other_net getWire] eq "NULL"} continue
        set near 0
        foreach guide [$other_net getGuides] {
            set g [$guide getBox]
            if {[boxes_near [list [$g xMin] [$g yMin] [$g xMax] [$g yMax]] $reach 0]} { set near 1; break }
        }
        if {!$near} continue
        foreach element [wire_elements $other_net] {
            foreach {layer ours} $boxes {
                set gap [expr {max($spacing, [[$tech findLayer $layer] getSpacing])}]
                foreach theirs [element_boxes $element $layer] {
                    if {[boxes_near $ours $theirs $gap]} {
                        return "[$other_net getName] on $layer lies within $gap nm"
                    }
                }
            }
        }
    }
    return ""
}

proc separate_shared_track {net_names x0 y0 x1 y1} {
    global block dbu spacing track_gap
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set low [expr {round($y0 * $dbu)}]
    set high [expr {round($y1 * $dbu)}]
    set parts {}
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { return "no routed net $name" }
        # The marker's box is the overlap of the two wires, so the track is the M5 segment at its centre line.
        foreach element [wire_elements $net] {
            lassign $element kind layer sx1 sy1 sx2 sy2
            if {$kind eq "seg" && $layer eq "M5" && $sx1 == $sx2 && abs($sx1 - $x) <= 12} { set x $sx1 }
        }
        set found [shared_track_parts $net $x $low $high]
        if {$found eq ""} { return "$name does not come in on M6 and run along the M5 track at [expr {$x / double($dbu)}] um to a pin" }
        dict set parts $name $found
        dict set parts $name net $net
    }
    # The net to move is the one whose wire runs past the other's pin.
    lassign $net_names first second
    set moved ""
    foreach {mover other} [list $first $second $second $first] {
        set low [expr {min([dict get $parts $mover pin_end], [dict get $parts $mover approach_end])}]
        set high [expr {max([dict get $parts $mover pin_end], [dict get $parts $mover approach_end])}]
        set other_pin [dict get $parts $other pin_end]
        if {$other_pin > $low && $other_pin < $high} { set moved $mover; set kept_net $other; break }
    }
    if {$moved eq ""} { return "neither wire runs past the other net's pin" }
    set part [dict get $parts $moved]
    set net [dict get $part net]
    set pin_end [dict get $part pin_end]
    set approach_end [dict get $part approach_end]
    set other_pin [dict get $parts $kept_net pin_end]
    set direction [expr {$pin_end > $approach_end ? 1 : -1}]

    set feed_x [dict get $part feed_x]
    lassign [dict get $part feeder] kind layer fx1 fy1 fx2 fy2
    set feeder_far [expr {$fy1 == $approach_end ? $fy2 : $fy1}]
    if {$direction * ($feeder_far - $approach_end) > 0} { return "the feeder of $moved runs on past its approach" }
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

    # M6 tracks are tried in turn for the approach: first those past the other pin by the gap and short of
    # this net's own pin, then those beyond its own pin by the gap, up to 2 um, so that the net comes back to
    # its pin along the track from the far side. The vias move with the approach, and the track and the
    # feeder end at its height.
    set pitch [[[ord::get_db_tech] findLayer M6] getPitch]
    set candidates {}
    for {set y $approach_end} {$direction * ($pin_end - $y) >= $pitch} {incr y [expr {$direction * $pitch}]} {
        if {$direction * ($y - $other_pin) >= $track_gap} { lappend candidates $y }
    }
    for {set y $approach_end} {$direction * ($y - $pin_end) <= 2 * $dbu} {incr y [expr {$direction * $pitch}]} {
        if {$direction * ($y - $pin_end) >= $track_gap} { lappend candidates $y }
    }
    set reasons {}
    set new_y ""
    foreach y $candidates {
        set added [list \
            [list seg M5 $feed_x $feeder_far $feed_x $y ""] \
            [list seg M6 [expr {min($feed_x, $x)}] $y [expr {max($feed_x, $x)}] $y ""] \
            [list seg M5 $x [expr {min($y, $pin_end)}] $x [expr {max($y, $pin_end)}] ""] \
            [list via M5 $feed_x $y VIA56] \
            [list via M5 $x $y VIA56]]
        set conflict [new_metal_conflict $net $added {M5 M6}]
        if {$conflict eq ""} {
            set new_y $y
            break
        }
        lappend reasons "at [expr {$y / double($dbu)}] um $conflict"
    }
    if {$new_y ne ""} {
        write_elements $net [concat $kept $added]
        return "mended: $moved now comes in on M6 at [expr {$new_y / double($dbu)}] um, [expr {abs($new_y - $other_pin) / double($dbu)}] um past the pin of $kept_net"
    }

    # Failing that, the other net leaves the shared track: its pin's M4 stub runs on to an M5 track
    # farther out, up to four pitches, where its approach on M6 now ends and a new M5 wire reaches the pin's line.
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

set lines {}
foreach marker $markers {
    lassign $marker type sources x0 y0 x1 y1 layer
    set macro ""
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^inst:(.*)$} $source -> name]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { set macro $inst }
        } elseif {[regexp {^net:(.*)$} $source -> name]} {
            lappend nets $name
        }
    }
    if {$type eq "Short" && $layer eq "M5" && $macro eq "" && [llength $nets] == 2} {
        set result [separate_shared_track $nets $x0 $y0 $x1 $y1]
        lappend lines "[expr {[string match mended* $result] ? "" : "left: "}]$type on $layer at $x0 $y0 ($sources): $result"
        continue
    }
    if {$type ne "Short" || $layer ne "M4" || $macro eq "" || [llength $nets] != 1} {
        lappend lines "left: $type on $layer at $x0 $y0 ($sources)"
        continue
    }
    set result [straighten_pin_access $macro [lindex $nets 0] [expr {round(($y0 + $y1) / 2 * $dbu)}]]
    lappend lines "[expr {[string match mended* $result] ? "" : "left: "}]$type on $layer at $x0 $y0 ($sources): $result"
}
set out [open $report_dir/mend.rpt w]
puts $out "Router markers in [file tail $report_name]: [llength $markers]"
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
write_db $slice_work/5_4_mend.odb
