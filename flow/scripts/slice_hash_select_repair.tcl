source [file join [file dirname [info script]] slice_setup.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
set ::clock_tree_built 1
load_slice 5_2_route.odb {slow typical fast}
set block [ord::get_db_block]
set report_dir $slice_work/reports

# TIMING REPAIR AFTER THE ECO'S ROUTE
# The release's own timing ECO reroutes the nets of every cell within 2 um of a changed one, which in the
# strip at the request pins ended in global route congestion (GRT-0116). This round repairs setup and
# hold under the release's 6 ps hold margin on the extracted wires, without removing buffers, and
# reroutes only the nets whose pins changed. The ECO route's last markers are left to this stage's own
# route and its marker passes: routing the nets under them again first made other shapes at the
# bucket table's write data pins (runs 11 and 12).
set hold_margin 6

# The die area stays cut to the release box, as the ECO's route left it.
source [file join [file dirname [file normalize [info script]]] hash_select_fence.tcl]
hash_select_fence $report_dir/bounds.txt
foreach corner {slow typical fast} {
    read_spef -corner $corner $slice_work/5_2_route.spef
}
puts [format "Routed slack: setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set touched [dict create]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental -allow_congestion

# CLOCK LEAVES
# The ECO's new wires run beside release 1.0's clock wires in the strip at the request pins, and their
# coupling loads the clock leaves: in run 13 the leaf clknet_1_1__leaf_clk_regs kept its wire but went
# from 13.5 to 17.3 fF of wire capacitance, and the clock slew at stage_valid[11] from the release's
# 51.2 ps to 60.3 ps at TT, over the limit of 60. A leaf with a register or macro clock pin over
# 56 ps at TT on the ECO's route gets a copy of its driver, on the driver's input net, for the loads
# farther from the driver than half the farthest one; the copy stands at their centre. The clock
# tree's dummy loads stay on the old driver. Both leaves and the input net are routed again, and the
# timing repair below sees the new insertion delays.
set clock_slew_limit 56.0
proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes typical -digits 2 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "typical_slew: cannot read the slew of [get_full_name $pin] from '$text'"
    }
    return [expr {max($rise, $fall)}]
}
set slow_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || (![$master isSequential] && ![$master isBlock])} continue
        set worst [expr {max($worst, [typical_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
    if {$worst > $clock_slew_limit} { lappend slow_leaves [list $net $worst] }
}
set clones 0
foreach record $slow_leaves {
    lassign $record net worst
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [llength [$net getBTerms]]} { error "clock leaf [$net getName] has no cell driver" }
    set input [[$driver findITerm A] getNet]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set sinks {}
    set far 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        lappend sinks [list $iterm $distance $x $y]
        set far [expr {max($far, $distance)}]
    }
    set moved {}
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign $sink iterm distance x y
        if {$distance <= $far / 2} continue
        lappend moved $iterm
        incr sum_x $x
        incr sum_y $y
    }
    set name hash_select_clock_copy_[incr clones]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
    }
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    dict set touched [$net getName] $net
    puts [format "Clock leaf %s: %.1f ps at TT; %s takes %d of its %d registers" [$net getName] $worst $name \
        [llength $moved] [llength $sinks]]
}
puts "Clock leaves over $clock_slew_limit ps at TT: [llength $slow_leaves]"

# No design repair here: with it (run 9b, first try, fence in place) the repair added 118 cells, 222
# nets were routed again and the router stalled at 191 shorts on M2 to M5.
repair_timing -setup -setup_margin 0 -skip_buffer_removal
slice_hold_repair $hold_margin

# Every cell that was there is locked while the new hold buffers are legalized, a resized one with its
# new master where that fits (hash_select_place.tcl).
source [file join [file dirname [file normalize [info script]]] hash_select_place.tcl]
set locked [hash_select_lock_placed $before [hash_select_release_names $::env(HASH_SELECT_START)]]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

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
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Repair: $changed cells new or resized; [dict size $touched] nets routed again"
set wires_script [file join [file dirname [file normalize [info script]]] hash_select_wires.tcl]
source $wires_script
set kept_wires [hash_select_save_wires]
global_route -end_incremental -allow_congestion
hash_select_restore_wires $kept_wires
# A marker that the router leaves after its last iteration is taken up with its nets' wires, which are
# routed again, twice at most, before the database is written (hash_select_markers.tcl).
set route_args [list -droute_end_iter 64 -output_drc $report_dir/eco_drc.rpt -verbose 1]
set markers_script [file join [file dirname [file normalize [info script]]] hash_select_markers.tcl]
set fence_script [file join [file dirname [file normalize [info script]]] hash_select_fence.tcl]
set finish "source [list $markers_script]; source [list $fence_script];\
    hash_select_clear_markers [list $report_dir/eco_drc.rpt] [list $route_args];\
    hash_select_fence [list $report_dir/bounds.txt]; write_db [list $slice_work/5_3_repair.odb]"
detailed_route_with_retries $slice_work/5_3_repair_unrouted.odb $finish {*}$route_args
