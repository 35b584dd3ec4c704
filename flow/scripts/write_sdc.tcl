set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set corners {slow fast}

# LIBRARIES AND DATABASE
if {$level eq "lpm_top"} {
    source [file dirname [info script]]/top_setup.tcl
    read_top_libraries $corners
    set build $top_build
} elseif {$level eq "lpm_slice"} {
    source [file dirname [info script]]/slice_setup.tcl
    read_slice_libraries $corners
    set build $slice_work
} else {
    error "VIEWS_LEVEL is lpm_slice or lpm_top, not $level"
}
read_db $build/6_final.odb

# PARASITICS
foreach corner $corners {
    read_spef -corner $corner $build/6_final_$corner.spef
}

# CONSTRAINTS
# The committed SDC is read after the parasitics, so that its port delays take their reference
# registers from the extracted tree. Both corners are loaded, so each port gets one register for both,
# and the slice's result hold split takes its smallest value. The port driver is kept, as sign-off sets it.
set ::clock_tree_built 1
set sdc constraints/${level}_$mode.sdc
if {[info exists ::env(VIEWS_SDC)]} { set sdc $::env(VIEWS_SDC) }
read_sdc [file join $root $sdc]
set_propagated_clock [all_clocks]

# COVERAGE AND SLACK UNDER THE COMMITTED SDC
# The check of the plain SDC compares its own session with these figures.
proc setup_count {flag} {
    sta::redirect_string_begin
    check_setup -verbose $flag
    set listing [sta::redirect_string_end]
    return [llength [lsearch -all -regexp [split $listing \n] {^\s+\S}]]
}

set record [open $build/views_sdc_$mode.txt w]
puts $record "# level $level mode $mode sdc $sdc database 6_final.odb"
foreach flag {-no_input_delay -no_output_delay -unconstrained_endpoints} {
    puts $record "[string range $flag 1 end] [setup_count $flag]"
}
foreach corner $corners {
    puts $record [format "%s setup_ps %.2f" $corner [sta::worst_slack -scene $corner -max]]
    puts $record [format "%s hold_ps %.2f" $corner [sta::worst_slack -scene $corner -min]]
}
close $record

# PLAIN SDC
set view_dir $build/views
file mkdir $view_dir
write_sdc -no_timestamp $view_dir/${level}_$mode.sdc
