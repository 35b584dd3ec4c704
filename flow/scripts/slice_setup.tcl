set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slice_work $::env(SLICE_WORK)
set slice_sdc $::env(LPM_ROOT)/constraints/lpm_slice_flow.sdc
set slice_func_sdc $::env(LPM_ROOT)/constraints/lpm_slice_func.sdc
if {[info exists ::env(SLICE_FLOW_SDC)]} {
    set slice_sdc $::env(SLICE_FLOW_SDC)
    set slice_func_sdc $::env(SLICE_FUNC_SDC)
}

# LIBRARIES
proc read_slice_libraries {corners} {
    source $::platform_dir/liberty_suppressions.tcl
    set lib_dir $::platform_dir/lib/NLDM
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS typical TT fast FF} $corner]
        foreach vt $::env(SLICE_VT) {
            foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
            }
        }
        read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
        read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
    }
}

# Stages after the tree set ::clock_tree_built first, so that the SDC reads propagated clocks and
# takes its port delays from the registers' mean arrival.
proc load_slice {odb corners {sdc ""}} {
    read_slice_libraries $corners
    read_db $::slice_work/$odb
    read_sdc [expr {$sdc eq "" ? $::slice_sdc : $sdc}]
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_dont_use $::env(SLICE_DONT_USE)
}

# MACRO ROLES
# Roles come from the instance names. Key banks are ordered by the number in their names, and the
# halves of a 64-bit table sort as high before low.
set macro_roles {
    key      {key|bank}
    interval {interval}
    member   {member}
    attribute {attr}
    behavior {behav}
    bucket   {bucket}
}

proc slice_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set role ""
        foreach {candidate pattern} $::macro_roles {
            if {[regexp -nocase $pattern $name]} { set role $candidate; break }
        }
        if {$role eq ""} { error "macro $name has no role in the slice floorplan" }
        dict set found $role $name $inst
    }
    dict for {role insts} $found {
        dict set found $role [lmap name [lsort -dictionary [dict keys $insts]] { dict get $insts $name }]
    }
    foreach {role count} {interval 1 member 1 attribute 2 behavior 2 bucket 1} {
        if {![dict exists $found $role] || [llength [dict get $found $role]] != $count} {
            error "slice floorplan expects $count $role macros"
        }
    }
    if {![dict exists $found key]} { error "slice floorplan found no key bank" }
    return $found
}

# BAND OF MACROS
# The 256x128 macros stand along the south core edge in read order, in facing pairs whose pins look
# at each other across a channel, and the pairs stand back to back. From the west: key banks 1 and 2,
# key banks 3 and 4, interval and member. The attribute and behavior halves follow, stacked two high
# and facing each other, and the bucket table comes last, facing the pins on the east edge from the
# north core edge.
proc band_columns {} {
    set macros [slice_macros]
    set tall [concat [dict get $macros key] [dict get $macros interval] [dict get $macros member]]
    set columns {}
    foreach {west east} $tall {
        if {$east eq ""} {
            lappend columns channel [list R0 $west]
        } else {
            lappend columns [list MY $west] channel [list R0 $east]
        }
    }
    lassign [dict get $macros attribute] attribute_high attribute_low
    lassign [dict get $macros behavior] behavior_high behavior_low
    lappend columns [list MY $attribute_low $attribute_high] channel [list R0 $behavior_low $behavior_high]
    lappend columns [list MY [dict get $macros bucket]] channel
    return $columns
}

# A channel gets one vertical track on M3 or M5 (0.042 um on average) for each net into its macros,
# with half the tracks left to other nets, and room at half density for the cells on those macros'
# nets plus five hold buffers on each input net. The strip at the pins also holds the cells on the
# input ports, whose nets arrive on M6 and need no vertical track. Nets with more than 16 loads
# (reset, scan enable, write controls) get buffer trees that spread over the slice, so their loads
# are not counted.
proc channel_width {macros {ports 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
    set height [band_height]
    set input_nets {}
    set neighbours {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "clk"} continue
            if {[$iterm isInputSignal]} { dict set input_nets [$net getName] 1 }
            add_neighbours neighbours $net
        }
    }
    if {$ports} {
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
            add_neighbours neighbours [$bterm getNet]
        }
    }
    set area 0.0
    dict for {name inst} $neighbours {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set routing [expr {[dict size $input_nets] * 0.042 / 0.5}]
    set logic [expr {($area + 5 * [dict size $input_nets] * $buffer_area) / ($height * 0.5)}]
    return [snap_up [expr {max($routing, $logic)}] 0.054]
}

# The band is as tall as its tallest macro.
proc band_height {} {
    set block [ord::get_db_block]
    set tallest 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set tallest [expr {max($tallest, [[$inst getMaster] getHeight])}] }
    }
    return [expr {$tallest / double([$block getDbUnitsPerMicron])}]
}

proc add_neighbours {found_name net} {
    upvar 1 $found_name found
    set iterms [$net getITerms]
    if {[llength $iterms] > 16} return
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} { dict set found [$inst getName] $inst }
    }
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Column widths in um, from the west. A channel is sized from the macros on both of its sides.
proc band_widths {columns} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set widths {}
    set count [llength $columns]
    for {set i 0} {$i < $count} {incr i} {
        set column [lindex $columns $i]
        if {$column eq "channel"} {
            set facing [lrange [lindex $columns [expr {$i - 1}]] 1 end]
            if {$i + 1 < $count} {
                lappend facing {*}[lrange [lindex $columns [expr {$i + 1}]] 1 end]
                lappend widths [channel_width $facing]
            } else {
                lappend widths [channel_width $facing 1]
            }
        } else {
            set macro [lindex $column 1]
            lappend widths [snap_up [expr {[[$macro getMaster] getWidth] / double($dbu)}] 0.054]
        }
    }
    return $widths
}

# HOLD REPAIR
# The delay cell is freed for hold repair alone and barred again for every other repair.
proc slice_hold_repair {margin} {
    set delay_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}
