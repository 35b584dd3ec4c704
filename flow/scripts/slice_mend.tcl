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
    global half_width landing
    lassign $element kind own
    set boxes {}
    if {$kind eq "seg" && $own eq $layer} {
        lassign $element kind own x1 y1 x2 y2
        lappend boxes [list [expr {min($x1, $x2) - $half_width}] [expr {min($y1, $y2) - $half_width}] \
            [expr {max($x1, $x2) + $half_width}] [expr {max($y1, $y2) + $half_width}]]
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
    if {$trunk eq ""} { return "no M5 wire of $net_name leaves the area of its pin" }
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

set lines {}
foreach marker $markers {
    lassign $marker type sources x0 y0 x1 y1 layer
    set macro ""
    set nets {}
    foreach source $sources {
        if {[regexp {^inst:(.*)$} $source -> name]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { set macro $inst }
        } elseif {[regexp {^net:(.*)$} $source -> name]} {
            lappend nets $name
        }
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
