source [file join [file dirname [info script]] slice_setup.tcl]

# ONE CORNER A SESSION
# With several corners loaded, every view would take the slow corner's clock-to-output. The func SDC
# is read without its port driver, which write_timing_model would otherwise count into every arc.
set corner $::env(SLICE_CORNER)
set stage $::env(SLICE_ABSTRACT_STAGE)
set ::lpm_abstract 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
load_slice $stage.odb $corner $slice_func_sdc

# PARASITICS
# A routed slice is timed from its extracted SPEF, earlier stages from the placement estimate.
set spef $slice_work/6_final_$corner.spef
if {$stage eq "6_final"} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# VIEWS
set view_dir $::env(SLICE_VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name lpm_slice_$corner -cell_name lpm_slice $view_dir/lpm_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/lpm_slice.lef
}

# CLOCK ARRIVAL AT THE FLOPS
# The view gives the earliest and latest of the slice's own insertion, but the top balances its tree, and
# the slice port budgets are judged, against the mean arrival at the slice's flops, each midway between
# its early and late arrival, as flat timing measures it. This file gives that mean from the clk pin, for
# a few slews at the pin, since the first buffer's delay follows the slew that the top's branch gives it.
# The view is written first, so the slews set here leave it as it is. A placed slice has no tree and
# gets no file.
proc flop_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    if {![llength $arrivals] || [tcl::mathfunc::min {*}$arrivals] <= 0.0} {
        error "no flop of the slice has a propagated clock arrival"
    }
    return [list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
if {$::clock_tree_built} {
    set clock_file [open $view_dir/lpm_slice_clock_$corner.txt w]
    puts $clock_file "# Mean clk arrival at the slice's flops from its clk pin, middle of early and late, $corner corner, stage $stage"
    puts $clock_file "# pin_slew_ps flops flop_mean_ps"
    foreach slew {0 10 20 30 40 60} {
        set_input_transition $slew [get_ports clk]
        lassign [flop_mean] count mean
        puts $clock_file [format "%d %d %.2f" $slew $count $mean]
    }
    close $clock_file
}

# The stage is written by the last session, so that it stands only beside a full set of views.
if {$corner eq "fast"} {
    set stage_file [open $view_dir/STAGE w]
    puts $stage_file $stage
    close $stage_file
}
