source [file join [file dirname [info script]] slice_setup.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
set ::clock_tree_built 1
set report_dir $slice_work/reports
set script_dir [file dirname [file normalize [info script]]]

# DESIGN RULES ON THE REPAIRED WIRES
# The ECO's new logic stands north of the macro band, and its nets from the tap buffers and the new
# flops in the strip cross the macros. Design repair before the route judged them by placement
# estimates, and run 11's sign-off found 59 pins over the slew limit at SS on those nets, with the
# timing repair's route (5_3_repair.odb) in place. This stage repairs slew and capacitance on the
# extracted wires of the route before it, and routes again only the nets whose pins changed. It runs
# twice: on the timing repair's route (5_3_repair to 5_3_slew), and on its own first route (5_3_slew to
# 5_3_eco), since the nets that the first pass made or split are judged only once they are routed
# (probe run 12, one pass: 2 pins still over the limit, the worst 393 ps). Extraction drops the router's
# patches from the database in memory, so it runs in a session of its own (step extract); the repair
# and route follow in another (step repair).
set step $::env(HASH_SELECT_SLEW_STEP)
set stage_in $::env(HASH_SELECT_SLEW_IN)
set stage_out $::env(HASH_SELECT_SLEW_OUT)
if {$step eq "extract"} {
    load_slice $stage_in.odb slow
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $slice_work/$stage_in.spef
    exit
} elseif {$step ne "repair"} {
    error "HASH_SELECT_SLEW_STEP is extract or repair, not $step"
}

load_slice $stage_in.odb {slow typical fast}
set block [ord::get_db_block]
source [file join $script_dir hash_select_fence.tcl]
source [file join $script_dir hash_select_place.tcl]
hash_select_fence $report_dir/bounds.txt
foreach corner {slow typical fast} {
    read_spef -corner $corner $slice_work/$stage_in.spef
}
# The mending stage reads the last route's markers from eco_drc.rpt; the report of the route before
# this pass is kept under that route's stage name.
if {[file exists $report_dir/eco_drc.rpt]} {
    file copy -force $report_dir/eco_drc.rpt $report_dir/${stage_in}_drc.rpt
}
set release [hash_select_release_names $::env(HASH_SELECT_START)]

puts [format "Route of %s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d over the capacitance limit" \
    $stage_in [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental -allow_congestion

# STRONGER DRIVERS
# Buffers from design repair on these nets cannot stand over the macros that the nets cross, and the
# legalizer put them back beside the driver (run 11: 41 buffers, 13 pins still over the limit at SS,
# worst 479 ps, a repeater in the strip driving 70 um to the north). Here a new flop with such a net
# gets an output buffer, and the driver of every net with a
# pin over 300 ps at any corner, if the ECO made it, takes the weakest master of its family and
# threshold with three times its drive (else the strongest), up to a drive of 6, in up to three rounds.
# Stronger inputs load the release's nets, so setup and hold are repaired as in the timing repair if
# either fell below zero (hold below the release's margin of 6 ps) after design repair, which takes what is
# left, with margins for the final stage's extraction after mending and fill.
proc drive_of {name} {
    if {![regexp {^(.+?)x(p?)([0-9]+)[a-z]*_ASAP7_75t_([A-Z]+)$} $name -> base point number vt]} { return "" }
    set drive [expr {$point eq "p" ? double("0.$number") : double($number)}]
    return [list $base $drive $vt]
}
set family [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set parsed [drive_of [$master getName]]
        if {$parsed eq ""} continue
        lassign $parsed base drive vt
        dict lappend family "$base $vt" [list $drive [$master getName]]
    }
}
# Delay cells, clock gates, ties and flops keep their masters: a faster hold buffer would undo its hold
# repair, and a stronger flop loads its clock net (run 11c: clock slew 109 ps at TT, hold -13 ps at FF).
proc stronger {master} {
    if {[regexp {^(HB|DLY|ICG|TIE|FILL|DECAP|SDF|DFF)} [$master getName]]} { return "" }
    set parsed [drive_of [$master getName]]
    if {$parsed eq ""} { return "" }
    lassign $parsed base drive vt
    set fit ""
    set fit_drive 0
    set top ""
    set top_drive $drive
    foreach candidate [dict get $::family "$base $vt"] {
        lassign $candidate other name
        if {$other <= $drive || $other > 6} continue
        if {$other >= 3 * $drive && ($fit eq "" || $other < $fit_drive)} {
            set fit $name
            set fit_drive $other
        }
        if {$other > $top_drive} {
            set top $name
            set top_drive $other
        }
    }
    return [expr {$fit ne "" ? $fit : $top}]
}
# A new flop whose output net has a pin over 300 ps gets an output buffer beside it, which takes every
# load of that net but the scan input of the next flop in its chain.
proc over_limit {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > 300.0} { return 1 }
    }
    return 0
}
# A name of the form prefix_N that no cell has yet, so that the second pass adds to the first.
proc free_name {prefix} {
    set index 1
    while {[$::block findInst ${prefix}_$index] ne "NULL"} { incr index }
    return ${prefix}_$index
}
proc buffer_loads {net loads master prefix location} {
    set name [free_name $prefix]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set buffered [odb::dbNet_create $::block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}
set flop_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL" || ![over_limit $net]} continue
    set loads [lmap iterm [$net getITerms] {
        if {$iterm eq $output || [[$iterm getMTerm] getName] eq "SI"} continue
        set iterm
    }]
    buffer_loads $net $loads BUFx4f_ASAP7_75t_L hash_select_flop_buffer [$inst getLocation]
    incr flop_buffers
}
puts "Output buffers of new flops: $flop_buffers"

# REPEATERS
# A net over the limit whose farthest load stands more than 40 um from its driver gets a repeater
# halfway along, which takes the loads beyond that point: a stronger driver does not shorten the
# wire, whose resistance sets the slew on these nets (probe run 12: a BUFx4f over 65 um, 41 fF and
# 397 ps at SS). A point over a macro moves to the nearer side of it, outside its halo of 1 um. The
# nets of release 1.0's clock tree and of the flops' clocks are left alone.
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
}]
proc outside_macros {x y} {
    foreach box $::macros {
        set halo 1000
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            set x [expr {$x - ([$box xMin] - $halo) < ([$box xMax] + $halo) - $x ? [$box xMin] - 2 * $halo : [$box xMax] + $halo}]
        }
    }
    return [list $x $y]
}
set repeaters 0
set over_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] > 300.0} {
            dict set over_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
dict for {name net} $over_nets {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || [llength [$net getBTerms]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$far <= 40000} continue
    set loads {}
    set far_x 0
    set far_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far / 2} {
            lappend loads $iterm
            set far_x [expr {$far_x + $x}]
            set far_y [expr {$far_y + $y}]
        }
    }
    set far_x [expr {$far_x / [llength $loads]}]
    set far_y [expr {$far_y / [llength $loads]}]
    set location [outside_macros [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]]
    buffer_loads $net $loads BUFx4f_ASAP7_75t_L hash_select_repeater $location
    incr repeaters
}
puts "Repeaters on nets over the limit with loads more than 40 um away: $repeaters"
set upsized [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew <= 300.0} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && ![dict exists $release [[$other getInst] getName]]} {
                    dict set drivers [[$other getInst] getName] [$other getInst]
                }
            }
        }
    }
    set count 0
    dict for {name inst} $drivers {
        set master [stronger [$inst getMaster]]
        if {$master eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set upsized $name $master
        incr count
    }
    puts "Stronger drivers, round $round: [dict size $drivers] drivers of nets over 300 ps, $count given a stronger master"
    if {!$count} break
}
puts [format "After the stronger drivers: %d pins over the slew limit, %d over the capacitance limit" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
# Design repair works on the nets that the ECO made or whose pins it changed, and on release nets with a
# pin over 300 ps. A release net that keeps its pins and its slew is set dont_touch for it: run 13's
# repair, with a margin of 10% over every net, put a repeater (wire3596) on the scan net from
# u_interval_select.pointer[3] to the next flop in its chain, which took 13 fF off the pointer's output
# and left the interval table's address 1.6 ps short of hold at FF.
set release_nets [hash_select_release_nets $::env(HASH_SELECT_START)]
set kept_apart {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $release_nets $name] || [$net getSigType] ne "SIGNAL" || [dict exists $over_nets $name]} continue
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {$pins ne [dict get $release_nets $name]} continue
    set over 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > 300.0} {
            set over 1
        }
    }
    if {$over} continue
    $net setDoNotTouch 1
    lappend kept_apart $net
}
puts "Design repair: [llength $kept_apart] release nets kept apart"
repair_design -slew_margin 10 -cap_margin 10
foreach net $kept_apart { $net setDoNotTouch 0 }
# Setup and hold are judged after the design repair, whose buffers change both (hold to the release's
# margin of 6 ps).
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "After design repair: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0} { repair_timing -setup -setup_margin 0 -skip_buffer_removal }
if {$hold < 6} { slice_hold_repair 6 }
# Every cell that was there is locked while the new cells are legalized; a release cell that the repair
# resized keeps its new master where that fits, and takes its own back otherwise (hash_select_place.tcl).
set locked [hash_select_lock_placed $before $release]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set touched [dict create]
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
puts "Design repair: $changed cells new or resized; [dict size $touched] nets routed again"
set wires_script [file join $script_dir hash_select_wires.tcl]
source $wires_script
set kept_wires [hash_select_save_wires]
global_route -end_incremental -allow_congestion
hash_select_restore_wires $kept_wires
set route_args [list -droute_end_iter 64 -output_drc $report_dir/eco_drc.rpt -verbose 1]
set markers_script [file join $script_dir hash_select_markers.tcl]
set fence_script [file join $script_dir hash_select_fence.tcl]
set finish "source [list $markers_script]; source [list $fence_script];\
    hash_select_clear_markers [list $report_dir/eco_drc.rpt] [list $route_args];\
    hash_select_fence [list $report_dir/bounds.txt]; write_db [list $slice_work/$stage_out.odb]"
detailed_route_with_retries $slice_work/${stage_out}_unrouted.odb $finish {*}$route_args
