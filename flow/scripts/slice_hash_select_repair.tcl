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
