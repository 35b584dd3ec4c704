# WIRES AS OPERATIONS
# A wire read as its list of operations (paths, points, vias, rectangles) and written back from it, with
# a check that the wire read back holds what was written. The incremental global route's end takes up
# wires that the ECO keeps (below), and they are put back from such lists.
#
# Run 13 also held every kept wire as FIXED through each ECO route, which the detailed router never rips
# up. That hid conflicts: the router ended with 0 markers, and the sign-off's routing check found 41
# shorts and 96 rule markers, most between release wires held over free sites and the new flops placed
# there, and between held wires and new wires beside them. It is no longer done.

# The wire's paths as a list of operations, each with its arguments.
# The decoder returns a rectangle's offsets only through reference arguments, which the Tcl binding does
# not take, so they are read from the wire's raw stream, where a rectangle is one operation (code 14)
# and three operands (code 11), in the order in which the decoder meets them.
proc hash_select_raw_rects {wire} {
    set rects {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) != 14} continue
        set rect [list [$wire getData $i]]
        for {set j 1} {$j <= 3} {incr j} {
            if {$i + $j >= $length || ([$wire getOpcode [expr {$i + $j}]] & 0x1f) != 11} {
                error "hash_select_raw_rects: rectangle at $i of [[$wire getNet] getName] lacks its operands"
            }
            lappend rect [$wire getData [expr {$i + $j}]]
        }
        lappend rects $rect
    }
    return $rects
}

proc hash_select_wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    set rects [hash_select_raw_rects $wire]
    set rect_index 0
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 {
                set rule ""
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [$decoder getRule]
                }
                lappend ops [list path [$decoder getLayer] [$decoder getWireType] $rule]
            }
            4 { lappend ops [list point {*}[$decoder getPoint]] }
            5 { lappend ops [list point_ext {*}[$decoder getPoint_ext]] }
            6 { lappend ops [list via [$decoder getVia]] }
            7 { lappend ops [list tech_via [$decoder getTechVia]] }
            8 {
                if {$rect_index >= [llength $rects]} { error "hash_select_wire_ops: [[$wire getNet] getName] has more rectangles than its raw stream" }
                lappend ops [list rect {*}[lindex $rects $rect_index]]
                incr rect_index
            }
            12 { break }
            default { error "hash_select_wire_ops: wire of [[$wire getNet] getName] holds operation $op, which this script does not rewrite" }
        }
        # The kit's routing layers carry no colours; a coloured shape would be lost here.
        if {$op in {4 5} && [$decoder getColor] ne "NULL"} {
            error "hash_select_wire_ops: wire of [[$wire getNet] getName] holds a coloured shape"
        }
    }
    if {$rect_index != [llength $rects]} { error "hash_select_wire_ops: [[$wire getNet] getName] has rectangles the decoder did not meet" }
    return $ops
}

# The raw stream: operand values, and the codes of every operation that starts no path.
proc hash_select_raw {wire} {
    set raw {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        set code [$wire getOpcode $i]
        lappend raw [expr {($code & 0x1f) <= 3 ? "path" : $code}] [$wire getData $i]
    }
    return $raw
}

proc hash_select_encode {wire ops type} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach op $ops {
        set args [lassign $op kind]
        switch -- $kind {
            path {
                lassign $args layer old_type rule
                if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
            }
            point { $encoder addPoint {*}$args }
            point_ext { $encoder addPoint {*}$args }
            via { $encoder addVia {*}$args }
            tech_via { $encoder addTechVia {*}$args }
            rect { $encoder addRect {*}$args }
        }
    }
    $encoder end
}

# Every path of the wire with the given type; the other operations as they were.
proc hash_select_retype {ops type} {
    lmap op $ops {
        if {[lindex $op 0] eq "path"} { lset op 2 $type }
        set op
    }
}

# WIRES KEPT THROUGH THE INCREMENTAL GLOBAL ROUTE
# global_route -end_incremental takes up the wire of every net on a cell whose master was swapped in
# the incremental session, even when it was swapped back (a test on release 1.0's slice: rebuffer2181
# swapped and back, and net2177 had no wire afterwards). Run 13's first try lost the wires of 164
# release nets whose pins had not changed that way. Each stage saves the wires that it keeps just
# before the end of the incremental session and puts back any that the global router took up.
proc hash_select_save_wires {} {
    set saved [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        dict set saved [$net getName] [hash_select_wire_ops [$net getWire]]
    }
    return $saved
}

proc hash_select_restore_wires {saved} {
    set block [ord::get_db_block]
    set restored 0
    dict for {name ops} $saved {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
        set wire [odb::dbWire_create $net]
        hash_select_encode $wire $ops ROUTED
        if {[hash_select_wire_ops $wire] ne [hash_select_retype $ops ROUTED]} {
            error "hash_select_restore_wires: the wire put back on $name differs from the one saved"
        }
        incr restored
    }
    puts "Wires that the incremental global route took up and that were put back: $restored"
    return $restored
}
