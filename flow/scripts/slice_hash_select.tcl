source [file join [file dirname [info script]] slice_setup.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
set ::clock_tree_built 1
load_slice $::env(HASH_SELECT_START) slow
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $slice_work/reports
file mkdir $report_dir

# RELEASE BOX
# The top was laid out with release 1.0's abstract, whose obstructions are the slice's bounding box of
# cells and wires, and the top's own M6 straps run through the bands between that box and the slice's
# edge. ECO routes that used those bands (runs 6 to 9b) shorted VDD to VSS through the top's straps, and
# routing obstructions over the bands did not keep the detailed router out. The ECO therefore routes
# with the die area cut to the release's box: the global router builds its grid on it, and the
# detailed router draws nothing beyond it. The box and the release's die area are written down here;
# the repair round checks that the cut stands, and the last stage gives the die area back
# (hash_select_bounds.tcl).
if {[llength [$block getObstructions]]} { error "the start database has obstructions of its own" }
set release_box [$block getBBox]
set box [list [$release_box xMin] [$release_box yMin] [$release_box xMax] [$release_box yMax]]
set release_die [$block getDieArea]
set die [list [$release_die xMin] [$release_die yMin] [$release_die xMax] [$release_die yMax]]
set handle [open $report_dir/bounds.txt w]
puts $handle $box
close $handle
set handle [open $report_dir/die.txt w]
puts $handle $die
close $handle
set routing_area [odb::Rect]
$routing_area init {*}$box
$block setDieArea $routing_area
puts "Routing area: die area cut from $die to the release box $box"

# NETLIST EDITS
# The edits come from hash_select_patch.py. New cells are recorded with their nets, so that placement,
# scan stitching and routing below touch only what the patch made or met.
set start_insts [dict create]
foreach inst [$block getInsts] { dict set start_insts [$inst getName] 1 }
# Each start net with its pins, so that a net whose pins the patch leaves as they were can keep its wires.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] [net_pins $net] }
set tapped [dict create]
set new_insts {}
set new_registers {}
set touched [dict create]

# The database escapes the brackets of a name that is not a port's bus bit, which the netlist does not.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [db_name $name]] }
    if {$inst eq "NULL"} { error "patch names no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [db_name $name]] }
    if {$net eq "NULL"} { error "patch names no net $name" }
    return $net
}

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set ::touched [$net getName] $net }
}

proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
    lappend ::new_insts $inst
}

proc eco_connect {name args} {
    set inst [find_inst $name]
    foreach {pin net_name} $args {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
        if {[dict exists $::start_nets [$net getName]] && [[$inst findITerm $pin] isInputSignal]} {
            dict lappend ::tapped [$net getName] [$inst findITerm $pin]
        }
    }
}

# A new flop becomes the SDFH twin of its mapped flop, as every flop did at the floorplan.
proc eco_register {name master data outputs siblings} {
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.+)$} $master -> drive suffix]} { error "$name: $master has no scan twin" }
    eco_cell $name SDFHx${drive}_$suffix
    eco_connect $name D $data {*}$outputs
    lappend ::new_registers [list [find_inst $name] $siblings]
}

proc eco_rewire {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    eco_connect $name $pin $net_name
}

# Cells without a load before the patch, such as the tree's dummy loads, are not the patch's.
proc unloaded_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
set unloaded_before [dict create]
foreach inst [unloaded_cells] { dict set unloaded_before [$inst getName] 1 }

global_route -start_incremental
source $::env(HASH_SELECT_PATCH)
puts "Patch: [llength $new_insts] cells, [llength $new_registers] of them flops"

# INPUT BUFFERS
# A request bit that only new flops read gets an input buffer of the master that every other request
# bit has from buffer_ports, so its pin sees the same load as its neighbours'.
set input_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set old_loads 0
    foreach iterm $loads {
        if {[dict exists $start_insts [[$iterm getInst] getName]]} { incr old_loads }
    }
    if {$old_loads} continue
    set name hash_select_input_[incr input_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
    set buffered [odb::dbNet_create $block $name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    lappend new_insts $buffer
    touch $net
    touch $buffered
}
puts "Input buffers: $input_buffers"

# TAP BUFFERS
# A release net that the patch reuses feeds its new loads through a buffer of their own beside its
# driver. The release's paths then see one small load more, instead of wires to the new cells, which
# in a first trial left the bucket address 155 ps late and 86 pins over the slew limit.
# A net driven by an inverter is tapped instead by an inverter on that inverter's input net, so that the
# net itself keeps release 1.0's pins and wires. Among them are the bucket table's write data nets,
# where every rerouting of the net so far left a short at the table's pins (runs 9b, 11d and 13).
set taps {}
set inverter_taps 0
dict for {name pins} $tapped {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} continue
    set master BUFx2_ASAP7_75t_L
    set source $net
    set anchor ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set anchor [$iterm getInst] }
        if {![$iterm isOutputSignal] || ![string match INVx* [[[$iterm getInst] getMaster] getName]]} continue
        set input [[[$iterm getInst] findITerm A] getNet]
        if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && ![llength [$input getBTerms]]} {
            set master INVx2_ASAP7_75t_L
            set source $input
        }
    }
    set tap [odb::dbInst_create $block [$db findMaster $master] hash_select_tap_[expr {[llength $taps] + 1}]]
    set fed [odb::dbNet_create $block [$tap getName]]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $fed
    }
    [$tap findITerm A] connect $source
    [$tap findITerm Y] connect $fed
    lappend new_insts $tap
    lappend taps [list $tap $source $anchor]
    touch $fed
    if {$source ne $net} {
        incr inverter_taps
        touch $source
        if {[net_pins $net] eq [dict get $start_nets $name]} { dict unset touched $name }
    }
}
puts "Tap buffers: [llength $taps], $inverter_taps of them inverters on an inverter's input"

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, taken over a few rounds so that
# cells between new cells settle too, and is then legalized into a free site with every start cell
# locked.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} { return {} }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach round {1 2 3 4 5 6} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set point [pin_point $other]
                if {![llength $point]} continue
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {!$found} continue
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
# A tap stands beside the driver of the net that it taps for, an inverter tap beside that inverter.
foreach record $taps {
    lassign $record tap source anchor
    if {$anchor ne ""} {
        $tap setLocation {*}[$anchor getLocation]
        $tap setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] connects to nothing placed" }
}

# CLOCK, SCAN ENABLE AND SCAN CHAIN
# A new flop takes the clock net and scan enable net of the nearest flop that shares its clock gate in
# the new synthesis, and follows that flop in its chain, so that its shift path stays inside one branch
# of the tree as the release's chains do. The chains keep their number and their ports.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set stitched 0
foreach record [lsort -index 0 -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $new_registers] {
    lassign $record flop siblings
    set nearest ""
    foreach name $siblings {
        set sibling [find_inst $name]
        set successor ""
        foreach iterm [[[$sibling findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set successor $iterm }
        }
        if {$successor eq ""} continue
        if {$nearest eq "" || [distance $flop $sibling] < [distance $flop $nearest]} {
            set nearest $sibling
            set next $successor
        }
    }
    if {$nearest eq ""} { error "[$flop getName] finds no flop on its clock gate inside a chain" }
    foreach pin {CLK SE} {
        eco_connect [$flop getName] $pin [[[$nearest findITerm $pin] getNet] getName]
    }
    set link [[$nearest findITerm QN] getNet]
    touch $link
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $link
    incr stitched
}
puts "Scan: $stitched new flops stitched after a flop on their clock gate"

# PLACEMENT OF THE NEW LOGIC
# The release placed the flow hash in the strip at the request pins, between the macro column and the
# slice's east edge, whose rows are up to 86% full south of the bucket table, while the rows north of
# the macro band stand empty. Runs 1 to 10a kept the new cells in or beside that strip: at 10 um bins
# under 70% full (runs 4 to 10a) 637 of run 9b's 1,212 added cells stood in its southern 40 um, the router
# detoured the release's request nets through it (112 pins over the slew limit, run 9b) and ran into
# the bands outside the release box. Here only what must stay near the strip stays there: each tap
# buffer beside its driver, each input buffer at its pins, and each new flop beside the flop that it
# follows in its chain, on the same clock net. The new gates (the patch's logic) are placed by the
# global placer inside a region over the rows north of the macro band, west of the bucket table, which
# hold a few release cells, with every other cell fixed, and then legalized with the rest.
set new_flops [lmap record $new_registers { lindex $record 0 }]
foreach flop $new_flops {
    foreach iterm [[[$flop findITerm SI] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "QN" && [$iterm getInst] ne $flop} {
            $flop setLocation {*}[[$iterm getInst] getLocation]
        }
    }
}
set kept_near [concat $new_flops [lmap record $taps { lindex $record 0 }]]
set logic {}
foreach inst $new_insts {
    if {[lsearch -exact $kept_near $inst] >= 0 || [string match hash_select_input_* [$inst getName]]} continue
    lappend logic $inst
}
set east_macro ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$east_macro eq "" || [[$inst getBBox] yMax] > [$east_macro yMax]} { set east_macro [$inst getBBox] }
}
set band_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] xMin] == [$east_macro xMin]} continue
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
}
set region_x0 [[$block getDieArea] xMin]
set region_x1 [expr {[$east_macro xMin] - 2 * $dbu}]
set region_y0 [expr {$band_top + 2 * $dbu}]
set region_y1 0
foreach row [$block getRows] { set region_y1 [expr {max($region_y1, [[$row getBBox] yMax])}] }
puts "New logic region: [llength $logic] cells in [expr {$region_x0 / double($dbu)}] [expr {$region_y0 / double($dbu)}]\
    [expr {$region_x1 / double($dbu)}] [expr {$region_y1 / double($dbu)}] um"
set region [odb::dbRegion_create $block hash_select_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x0 $region_y0 $region_x1 $region_y1
set group [odb::dbGroup_create $region hash_select_logic]
foreach inst $logic {
    $group addInst $inst
    lassign [$inst getLocation] x y
    $inst setLocation [expr {min(max($x, $region_x0), $region_x1 - [[$inst getMaster] getWidth])}] \
        [expr {min(max($y, $region_y0), $region_y1 - [[$inst getMaster] getHeight])}]
}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $logic $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
global_placement -skip_initial_place -density 0.4
foreach inst $fixed { $inst setPlacementStatus PLACED }
set outside 0
foreach inst $logic {
    lassign [$inst getLocation] x y
    if {$x < $region_x0 || $x > $region_x1 || $y < $region_y0 || $y > $region_y1} { incr outside }
}
puts "Global placement of the new logic: $outside cells outside the region"

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
# The region has served: design repair's buffers may stand anywhere, and no later stage carries it.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# DESIGN RULES
# Slew, capacitance and fanout are repaired on the legalized cells with placement estimates and the
# release's top-level margins, since the router's wires came out longer than the estimates. The repair
# works on the nets that the ECO made or changed: the release's other nets are set dont_touch for it
# (its cells cannot be, since a new net that drives a release cell could then take no buffer). A
# release cell that the repair resized takes its own master back, since ASAP7's footprints differ in
# width and the wider cell would overlap its locked neighbour; the incremental global route then takes
# up the wires of its nets, which are put back before the route (hash_select_wires.tcl). In run 13's
# first try, without both, the scan_out[3] net of rebuffer2181 came back from the router at 42.8 fF
# (the release's: 10.4) and setup at the route was -76 ps.
set before_repair [llength [$block getInsts]]
set start_masters [dict create]
foreach inst $locked { dict set start_masters [$inst getName] [$inst getMaster] }
set kept_apart {}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        lappend kept_apart $net
    }
}
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30 -match_cell_footprint
foreach object $kept_apart { $object setDoNotTouch 0 }
set restored 0
dict for {name master} $start_masters {
    set inst [$block findInst $name]
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
    }
}
puts "Release cells given back their masters after design repair: $restored"
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} { lappend new_insts $inst }
}
puts "Design repair: [expr {[llength [$block getInsts]] - $before_repair}] buffers"
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Start cells that the patch left without a load stay in place, so the frozen placement holds.
set unloaded [lmap inst [unloaded_cells] { if {[dict exists $unloaded_before [$inst getName]]} continue; set inst }]
puts "Start cells that lost their last load: [llength $unloaded] [lmap inst $unloaded { $inst getName }]"

# ROUTING
# Every net of a new cell and every net whose pins changed loses its wires and is routed again on its
# new guide, the rest keep theirs. The release's own ECO also rerouted the nets of cells within 2 um of a
# new cell; here that took up 7,391 nets and global route ran for over 20 minutes, so a pin that loses
# its access point is left to the router's retries, which take up the named pins' nets.
foreach inst $new_insts {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Routing: [dict size $touched] nets routed again"
set wires_script [file join [file dirname [file normalize [info script]]] hash_select_wires.tcl]
source $wires_script
set kept_wires [hash_select_save_wires]
global_route -end_incremental
hash_select_restore_wires $kept_wires
set route_args [list -droute_end_iter 64 -output_drc $report_dir/route_drc.rpt -verbose 1]
set fence_script [file join [file dirname [file normalize [info script]]] hash_select_fence.tcl]
set finish "source [list $fence_script];\
    hash_select_fence [list $report_dir/bounds.txt]; write_db [list $slice_work/5_2_route.odb]"
detailed_route_with_retries $slice_work/5_1_hash_select.odb $finish {*}$route_args
