# INPUTS
set libraries $::env(POWER_LIBRARIES)
set top_spef $::env(POWER_TOP_SPEF)
set slice_spef $::env(POWER_SLICE_SPEF)
set parasitics [expr {$top_spef ne ""}]
set inputs [list {*}$libraries $::env(POWER_SLICE) $::env(POWER_TOP) $::env(POWER_SDC) $::env(POWER_VCD)]
if {$parasitics} { lappend inputs $top_spef $slice_spef }
foreach path $inputs {
    if {![file readable $path]} { error "no file $path" }
}

# LIBERTY AND NETLISTS
suppress_msg 1212
foreach library $libraries { read_liberty $library }
read_verilog $::env(POWER_SLICE)
read_verilog $::env(POWER_TOP)
link_design lpm_top

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
    if {![llength [get_cells -quiet $slice/*]]} { error "$slice holds no cells, so the slice netlist did not link" }
}

# PARASITICS
# The top's SPEF is read before the slices', and each only once, since a second read of either would double
# wire capacitance or split the nets that join at the slice pins.
if {$parasitics} {
    read_spef $top_spef
    foreach slice $slices { read_spef -path $slice $slice_spef }
}

# CONSTRAINTS
# The SDC takes its port reference registers from the tree, so the clocks are propagated while it is read.
if {$parasitics} { set ::clock_tree_built 1 }
read_sdc $::env(POWER_SDC)
if {$parasitics} { set_propagated_clock [all_clocks] }

# POWER_PERIODS gives each clock's period in ps from the design file.
if {![info exists ::env(POWER_PERIODS)] || [llength $::env(POWER_PERIODS)] < 2} { error "POWER_PERIODS is not set" }
foreach {name period} $::env(POWER_PERIODS) {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} { error "the constraints create no clock $name" }
    set found [get_property $clock period]
    if {abs($found - $period) > 0.5} { error "$name has a period of $found ps, not $period" }
    set propagated [get_property $clock is_propagated]
    if {$propagated != $parasitics} { error "$name is [expr {$propagated ? {} : {not }}]propagated" }
    puts "CLOCK $name $found [expr {$propagated ? {propagated} : {ideal}}]"
}
foreach port {scan_en test_mode} {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value ne "0"} { error "$port is held at '$value', not 0" }
    puts "CASE $port $value"
}

# CLOCK GROUP AND DRIVERS
# report_power counts a cell in its Clock group when every output of the cell is on a clock network.
set drivers [llength [get_ports -filter "direction == input"]]
set families {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] in {"" NULL}} continue
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {![llength $outputs]} continue
    incr drivers [llength $outputs]
    set clocked 1
    foreach pin $outputs {
        if {![sta::is_clock $pin]} { set clocked 0; break }
    }
    if {!$clocked} continue
    regexp {^[A-Z]+} [get_property $inst ref_name] family
    dict incr families $family
}
dict for {family count} $families { puts "CLOCK_CELLS $family $count" }

# PARASITIC ANNOTATION
# A driver with no load (a dummy load of the tree, an unused SRAM output) needs no parasitics, so only loaded
# drivers count as missing.
proc has_loads {driver} {
    set iterator [$driver connected_pin_iterator]
    set loaded 0
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $driver && ![$other is_hierarchical]} { set loaded 1; break }
    }
    $iterator finish
    return $loaded
}

if {$parasitics} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set counts [dict create unannotated 0 loaded 0 partial 0 clock 0]
    set stated {}
    set section ""
    foreach line [split $listing \n] {
        if {$line eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
            dict set stated $section $count
            continue
        }

        # Below each partly annotated driver, its loads without parasitics are indented further.
        if {$section eq "partial" && [regexp {^\s\s+\S+$} $line]} continue
        if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} { error "unparsed annotation report line: $line" }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [sta::get_port_pin [get_ports -quiet $name]] }
        if {$driver eq ""} { error "annotation report names $name, which is no pin" }
        dict incr counts $section
        if {$section eq "unannotated"} {
            if {![has_loads $driver]} continue
            dict incr counts loaded
        }
        if {[sta::is_clock $driver]} {
            dict incr counts clock
            puts "CLOCK_NET_UNANNOTATED $name"
        }
    }
    foreach section {unannotated partial} {
        set listed [dict get $counts $section]
        if {![dict exists $stated $section] || [dict get $stated $section] != $listed} {
            error "the annotation report lists $listed $section drivers, not the number it states"
        }
    }
    puts "PARASITICS drivers $drivers $counts"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# POWER
report_power -digits 6
