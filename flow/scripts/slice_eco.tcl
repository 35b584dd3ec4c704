source [file join [file dirname [info script]] slice_setup.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
set ::clock_tree_built 1
# Sign-off judges hold at TT as well as at SS and FF, so the ECO times all three corners.
load_slice 5_2_route.odb {slow typical fast}
set block [ord::get_db_block]
set report_dir $slice_work/reports

# HOLD MARGIN
# Hold inside the slice reads up to 6 ps worse in the flat timing of the top than alone, and the
# router's wires took up to 10 ps from the margin left at global route. The ECO repairs every endpoint
# under this margin on the extracted parasitics.
set hold_margin 6

# ROUTING MARKERS
# The router can end with a marker that its own passes no longer clear. The nets that the router's
# report names lose their wires and are routed again from their guides, together with the ECO's nets.
set marked [dict create]
set report [open $report_dir/route_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set marked [$net getName] $net }
    }
}
close $report
puts "Nets under router markers: [dict keys $marked]"

# EXTRACTED TIMING
foreach corner {slow typical fast} {
    read_spef -corner $corner $slice_work/5_2_route.spef
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Routed slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
foreach corner {slow typical fast} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner] 0]
    puts [format "Routed hold slack at %s: %.1f ps" $corner [get_property $path slack]]
}

# ECO
# Violations and hold under the margin are repaired on the extracted parasitics. The routed cells are
# locked while the new ones are legalized, so that only new and resized cells move; every net on a
# new, resized or moved cell loses its wires and is routed again on its new guide, the rest keep theirs.
set repair [expr {$setup_slack < 0 || $hold_slack < $hold_margin}]
if {$repair || [dict size $marked]} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    if {$repair} {
        repair_timing -setup -setup_margin 0 -repair_tns 100
        slice_hold_repair $hold_margin
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    set touched $marked
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] \
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }

    # The router finds access points again for every pin in the slice, and a pin next to a new cell
    # can lose the one that its old wire ends on (DRT-1231 on an untouched net). The signal nets of the
    # cells within 2 um of a new or moved cell are routed again too, and a pin that the router still
    # names loses its net's wires before another try.
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set changed_boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] \
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        set box [$inst getBBox]
        lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach near $changed_boxes {
            lassign $near x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
            }
            break
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: $changed cells new, resized or moved; [dict size $touched] nets routed again"
    global_route -end_incremental
    # A try that stops on a pin without access point is repeated from the database saved here.
    detailed_route_with_retries $slice_work/5_3_eco_unrouted.odb [list write_db $slice_work/5_3_eco.odb] \
        -droute_end_iter 64 -output_drc $report_dir/eco_drc.rpt -verbose 1
} else {
    puts "No ECO needed"
    write_db $slice_work/5_3_eco.odb
}
