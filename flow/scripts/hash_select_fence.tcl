# FENCE AT THE RELEASE BOX
# The ECO routes with the die area cut to release 1.0's box (slice_hash_select.tcl). After each route,
# this check lists the nets whose wires still reach beyond the box; the last stage fails if the final
# database's box is not the release's (hash_select_bounds.tcl).
# The extent of a net's wires: each path point widened by half its layer's width, each via by its boxes.
proc hash_select_fence_extent {net} {
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set half 0
    set last {}
    while {1} {
        set op [$decoder next]
        set boxes {}
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set half [expr {[[$decoder getLayer] getWidth] / 2}]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set last [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            lassign $last x y
            lappend boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lassign $last x y
            foreach box [[$decoder getTechVia] getBoxes] {
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } elseif {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
            set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

proc hash_select_fence {bounds_file} {
    set block [ord::get_db_block]
    set handle [open $bounds_file]
    lassign [string trim [read $handle]] box_x0 box_y0 box_x1 box_y1
    close $handle
    set die [$block getDieArea]
    if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $box_x0 $box_y0 $box_x1 $box_y1]} {
        error "the die area is not cut to the release box"
    }
    set outside {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        lassign [hash_select_fence_extent $net] x0 y0 x1 y1
        if {$x0 < $box_x0 || $y0 < $box_y0 || $x1 > $box_x1 || $y1 > $box_y1} { lappend outside [$net getName] }
    }
    puts "Nets beyond the release box: [llength $outside] $outside"
    return [llength $outside]
}
