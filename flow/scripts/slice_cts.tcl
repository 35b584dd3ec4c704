source [file join [file dirname [info script]] slice_setup.tcl]
load_slice 3_place.odb {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK CELLS
# Clock buffers and gates are SLVT, which keeps the insertion inside the slice near 250 ps at SS. They
# are about 250 cells, well inside the SLVT share. Synthesis maps every gate to ICGx1, whose output
# slew into a branch of 150 flops cost 60 ps, so each gate becomes an x4.
set clock_vt SL
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$clock_vt]
    }
}

# SRAM CLOCK PINS OFF THE TREE
# The tree builder puts macros on the tree of the clock gates, which reaches them well before the flops
# and, spread over the whole band, adds a level to every branch. Their clock pins leave the net here
# and are hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "clk"} { error "[$inst getName] is not clocked by the clock port" }
    $iterm disconnect
    lappend sram_clock_pins $iterm
}

# TREE
# Clock wires are estimated on M5, where the tree is routed, in place of the platform's average layer.
set_wire_rc -clock -layer M5
set clock_buffers [lmap drive {4 6f 8 12f} { format BUFx%s_ASAP7_75t_%s $drive $clock_vt }]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -repair_clock_nets

# CLOCK PORT BUFFER
# The tree's root buffer stands in the middle of its sinks, away from the pin. A buffer at the pin
# drives that wire, so the spine's driver sees one small input.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$clock_vt -net clk -buffer_name clk_port_buffer -net_name clk_root \
    -location [list [expr {[$pin_box xMin] / double($dbu) - 3.0}] [expr {[$pin_box yMin] / double($dbu)}]]

# SLOW LEAVES
# The builder leaves the few flops behind a small clock gate on one leaf net, however far apart they
# lie. Leaves of 35 to 51 um gave their flops 62 to 67 ps of clock slew at TT, against the 60 ps that
# sign-off allows. A leaf whose flops see over 55 ps at SS is split in two along its longer side, and
# the second half gets a copy of the leaf buffer at its centre, fed from the same net, so every flop
# keeps its depth. The builder's dummy loads stay with the first half.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set split_index 0
foreach driver [$block getInsts] {
    if {![string match clkbuf_* [$driver getName]]} continue
    set leaf [[$driver findITerm Y] getNet]
    set sinks {}
    set other 0
    foreach sink [$leaf getITerms] {
        set inst [$sink getInst]
        if {$inst eq $driver || [string match clkload* [$inst getName]]} continue
        if {[[$inst getMaster] isSequential]} { lappend sinks $sink } else { incr other }
    }
    if {[llength $sinks] < 2 || $other} continue
    set slew [tcl::mathfunc::max {*}[lmap sink $sinks {
        get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] slew_max
    }]]
    if {$slew <= 55.0} continue
    set box [$leaf getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lmap sink $sinks { list $sink {*}[lrange [$sink getAvgXY] 1 2] }]]
    set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach item $half {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    set net [odb::dbNet_create $block clknet_split_$split_index]
    $net setSigType CLOCK
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_index]
    $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $net
    [$copy findITerm VDD] connect [$block findNet VDD]
    [$copy findITerm VSS] connect [$block findNet VSS]
    foreach item $half {
        set sink [lindex $item 0]
        $sink disconnect
        $sink connect $net
    }
    puts [format "Leaf %s split: %.1f ps, %.1f x %.1f um, %d of %d flops moved" [$leaf getName] $slew \
        [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}] [llength $half] [llength $sinks]]
    incr split_index
}

# BRANCH BALANCE
# The tree builder balances gated branches coarsely: the small ones came out up to 25 ps late and the
# largest 15 ps early. A gate whose flops' mean arrival lies more than 8 ps after the mean of every
# flop moves one buffer up the tree, where that brings it closer, and one that lies more than 10 ps
# before it gets one more buffer in front, until no gate moves. A gate never moves back, which would
# only swap one offset for the other.
proc branch_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend found [$inst getName]
        } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend found {*}[branch_flops [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc mean_arrival {flops} {
    set total 0.0
    foreach flop $flops { set total [expr {$total + [get_property [get_pins $flop/CLK] arrival_max_rise]}] }
    return [expr {$total / [llength $flops]}]
}

proc clock_buffer {name source location} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::clock_vt] clkbuf_$name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set all_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend all_flops [$inst getName] }
}
set balance_index 0
set direction {}
for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set flop_mean [mean_arrival $all_flops]
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set clock_pin [$gate findITerm CLK]
        set offset [expr {[mean_arrival [branch_flops [[$gate findITerm GCLK] getNet]]] - $flop_mean}]
        set driver [net_driver [$clock_pin getNet]]
        set skipped 0.0
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set skipped [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] \
                - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        }
        set last [expr {[dict exists $direction [$gate getName]] ? [dict get $direction [$gate getName]] : 0}]
        if {$offset > 8.0 && $skipped > 0.0 && $skipped < 2 * $offset && $last >= 0} {
            dict set direction [$gate getName] 1
            set old_net [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect [[$driver findITerm A] getNet]
            if {[llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
            }
            incr moved
        } elseif {$offset < -10.0 && $last <= 0} {
            dict set direction [$gate getName] -1
            set buffer_net [clock_buffer balance_$balance_index [$clock_pin getNet] [$gate getLocation]]
            $clock_pin disconnect
            $clock_pin connect $buffer_net
            incr balance_index
            incr moved
        }
        puts [format "Branch %-10s offset %6.1f ps" [$gate getName] $offset]
    }
    puts "Balance pass $pass: $moved gates moved"
    if {!$moved} break
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# The SRAMs must stay ungated, so each takes a buffer at its clock pin, fed from the nearest ungated
# net into a clock gate that arrives at least 25 ps before the flops' mean. Buffers are then added in
# series until the SRAM is no earlier than that mean less 20 ps, which leaves its write inputs some
# hold and its reads most of the cycle.
estimate_parasitics -placement
set flop_mean [mean_arrival $all_flops]
set early_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] <= $flop_mean - 25.0} {
        lappend early_nets [[$inst findITerm CLK] getNet]
    }
}
set early_nets [lsort -unique $early_nets]
set sram_index 0
foreach iterm $sram_clock_pins {
    set sram [[$iterm getInst] getName]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach net $early_nets {
        foreach member [$net getITerms] {
            lassign [[$member getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
    }
    set macro_box [[$iterm getInst] getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -2 : 2}]
    set source [lindex $best 1]
    set stage 0
    while {$stage < 6} {
        set net [clock_buffer sram_${sram_index}_$stage $source [list [expr {$pin_x + $side * $dbu}] $pin_y]]
        $iterm disconnect
        $iterm connect $net
        incr stage
        estimate_parasitics -placement
        set flop_mean [mean_arrival $all_flops]
        set arrival [get_property [get_pins $sram/clk] arrival_max_rise]
        if {$arrival >= $flop_mean - 20.0} break
        set source $net
    }
    puts [format "SRAM clock %-56s %4.1f um from its net, %d buffers, %6.1f ps, flop mean %6.1f ps" \
        $sram [expr {[lindex $best 0] / double($dbu)}] $stage $arrival $flop_mean]
    incr sram_index
}
detailed_placement
write_db $slice_work/4_1_tree.odb

# TIMING WITH THE TREE
# The SDC is read again, so the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $slice_sdc
estimate_parasitics -placement
source [file join [file dirname [info script]] slice_clock_report.tcl]
slice_clock_report $slice_work/reports/cts_clock.rpt

# REPAIR AT BOTH CORNERS
# Hold keeps 6 ps of margin, since hold inside the slice reads up to 6 ps worse in the flat timing of
# the top. Hold repair may use the platform's HB1xp67 delay cell, which gives more delay for its area
# than a BUFx2, so the hold buffers stay under a tenth of the cell area.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
slice_hold_repair 6
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_stage cts
source [file join [file dirname [info script]] slice_report.tcl]
slice_clock_report $slice_work/reports/cts_clock_repaired.rpt

write_db $slice_work/4_cts.odb
