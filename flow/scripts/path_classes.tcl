# Worst setup slack at SS of each path class of a placed or routed stage, as a table for the run record.
set level $::env(CLASS_LEVEL)
set stage $::env(CLASS_STAGE)
if {$level eq "slice"} {
    source [file join [file dirname [info script]] slice_setup.tcl]
    load_slice $stage.odb slow
    set classes {
        "internal, registers and SRAMs" {-from [all_registers] -to [all_registers]}
        "request and write inputs" {-from [get_ports {req_* wr_*}]}
        "result outputs and wr_done" {-to [get_ports {res_* wr_done}]}
        "reset input" {-from [get_ports rst_n]}
        "scan inputs, func" {-from [get_ports scan_in*]}
        "scan outputs, func" {-to [get_ports scan_out*]}
    }
} else {
    source [file join [file dirname [info script]] top_setup.tcl]
    load_top $stage.odb slow
    set classes {
        "spine internal" {-from [all_registers] -to [all_registers] -through [get_nets *]}
        "spine to slice inputs" {-to [get_pins {u_slice*/req_* u_slice*/wr_*}]}
        "slice outputs to spine" {-through [get_pins {u_slice*/res_* u_slice*/wr_done}]}
        "spine to slice reset" {-to [get_pins u_slice*/rst_n]}
        "request pins" {-from [get_ports req*]}
        "result pins" {-to [get_ports res*]}
        "reset pins" {-from [get_ports {rst_n ring_rst_n}]}
        "scan inputs, func" {-from [get_ports scan_in*]}
        "scan outputs, func" {-to [get_ports scan_out*]}
        "spine to slice scan inputs" {-to [get_pins u_slice*/scan_in*]}
        "slice scan outputs to spine" {-through [get_pins u_slice*/scan_out*]}
        "ring domain and crossing" {-to [get_clocks ring_clk]}
        "crossing into the core" {-from [get_clocks ring_clk] -to [get_clocks clk]}
    }
}
if {$stage in {3_place 4_cts}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

set out [open $::env(CLASS_OUT) w]
puts $out [format "%-32s %10s  %s" class slack_ps "worst endpoint (startpoint)"]
foreach {name filter} $classes {
    set paths [eval find_timing_paths -path_delay max -scenes slow $filter -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $out [format "%-32s %10s" $name "no path"]
        continue
    }
    set path [lindex $paths 0]
    puts $out [format "%-32s %10.1f  %s (%s)" $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $out
puts [exec cat $::env(CLASS_OUT)]
