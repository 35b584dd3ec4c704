# INPUTS
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    if {![file readable $::env($name)]} { error "$name: no file $::env($name)" }
    return $::env($name)
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist [input_file FLAT_TOP_NETLIST]
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set slice_spef [input_file FLAT_SLICE_SPEF]
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc $root/constraints/lpm_top_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} { set sdc [file normalize $::env(FLAT_SDC)] }
if {![file readable $sdc]} { error "no constraints for mode $mode: no file $sdc" }
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} { error "FLAT_CLOCKS is propagated or ideal, not $clocks" }
set out $::env(FLAT_OUT)
file mkdir $out
file delete $out/summary.txt

# LIBERTY FOR THE CORNER
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# NETLISTS
# The slice's abstract Liberty is not read, so every lpm_slice instance links to the slice netlist.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design lpm_top

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
    set inst [get_cells -quiet $slice]
    if {$inst eq "" || ![get_property $inst is_hierarchical]} { error "$slice is not linked to the slice netlist" }
    if {![llength [get_cells -quiet $slice/*]]} { error "$slice is empty, so some netlist defines lpm_slice without its cells" }
}

# Tap and filler cells have no Liberty and no signal pins. Any other cell without Liberty would leave a hole in the graph.
set unknown {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ni {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $inst]]} { lappend unknown "[get_full_name $inst] ([get_property $inst ref_name])" }
}
if {[llength $unknown]} { error "[llength $unknown] cells have no Liberty: [lrange $unknown 0 9]" }

# PARASITICS
# Each SPEF is read exactly once. A second read of a slice's SPEF adds its wire capacitance again, and a second read
# of the top's breaks the nets that are joined across the slice pins.
read_spef $top_spef
foreach slice $slices { read_spef -path $slice $slice_spef }

# Leaf pins and ports on the flat net of a pin, other than the pin itself.
proc leaf_pins {pin} {
    set found {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other eq $pin || [$other is_hierarchical]} continue
        lappend found $other
    }
    $iterator finish
    return $found
}

# A net whose driver has no load needs no parasitics. Every other net must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set missing {}
foreach line [split $listing \n] {
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} { error "unparsed annotation report line: $line" }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} { set driver [sta::get_port_pin [get_ports -quiet $name]] }
    if {$driver eq ""} { error "annotation report names $name, which is no pin" }
    if {[llength [leaf_pins $driver]]} { lappend missing $name }
}
if {[llength $missing]} { error "[llength $missing] loaded nets have no parasitics: [lrange $missing 0 9]" }

# CONSTRAINTS
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift every register behind a gate would
# go unclocked. The scan enable is held on the scan flops' SE pins instead, and the gates see it as a signal. This
# is done while the SDC is read, since the SDC picks its port reference registers by their mean clock arrival
# after it holds scan_en: held on the port, the gated registers would be left out of that mean (in the fourth
# pass this chose u_node.word_index[1] for the ring ports at FF, 4.6 ps before the register that sign-off chose).
set scan_flops [get_cells -hierarchical -filter {ref_name =~ SDF*}]
set scan_enable_pins [get_pins -of_objects $scan_flops -filter {lib_pin_name == SE}]
set scan_enable_port [get_ports scan_en]
# The SDC runs in the global namespace, where set_case_analysis is imported from OpenSTA's own.
rename ::set_case_analysis ::flat_imported_case_analysis
proc ::set_case_analysis {value pins} {
    if {$value eq "1" && $pins eq $::scan_enable_port} {
        set pins $::scan_enable_pins
    }
    ::sta::set_case_analysis $value $pins
}
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
set sdc_read [catch {read_sdc $sdc} sdc_error sdc_options]
rename ::set_case_analysis ""
rename ::flat_imported_case_analysis ::set_case_analysis
if {$sdc_read} { return -options $sdc_options $sdc_error }
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
if {[sta::pin_case_logic_value [sta::get_port_pin $scan_enable_port]] eq "1"} { error "scan_en is still held on its port" }

# The SRAMs have only a typical view. The top's SDC sees them only inside the slice's Liberty, so the slice's own
# 10% derate is applied here.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SLACK
proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
if {$setup_wns > 1.0 || $hold_wns > 1.0} { error "no constrained endpoint in mode $mode" }
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt

# CLOCK SINKS
# Rising arrival of clk, early and late, at the first cells on the clk pin's net and at every flop and SRAM clock pin.
# Clock gates pass the clock on and are no sinks.
proc rise_arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
        error "clk does not reach [get_full_name $pin]"
    }
    return [format "%.1f %.1f" $early $late]
}

set sinks [open $out/clock_sinks.txt w]
puts $sinks "# mode $mode corner $corner clocks $clocks"
foreach pin [leaf_pins [sta::get_port_pin [get_ports clk]]] {
    puts $sinks "root [get_full_name $pin] [rise_arrivals $pin]"
}
foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
    puts $sinks "flop [get_full_name $pin] [rise_arrivals $pin]"
}
foreach inst [get_cells -hierarchical -filter {ref_name =~ fakeram*}] {
    set pin [get_pins [get_full_name $inst]/clk]
    puts $sinks "sram [get_full_name $pin] [rise_arrivals $pin]"
}
close $sinks

# SPINE CLOCK GROUPS
# Each spine flop is listed with the clock gate that it sits behind, found up through the buffers above its clock
# pin, or with none for the ungated registers.
proc gate_above {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach other [leaf_pins $pin] {
            if {[get_property $other direction] eq "output"} { set driver $other }
        }
        if {$driver eq "" || [$driver instance] eq "NULL"} { return none }
        set inst [$driver instance]
        set cell [get_property $inst ref_name]
        if {[string match ICG* $cell]} { return [get_full_name $inst] }
        if {![regexp {^(BUF|INV|HB)} $cell]} { error "clock of [get_full_name $pin] passes $cell [get_full_name $inst]" }
        set pin [get_pins [get_full_name $inst]/A]
    }
    error "no end above [get_full_name $pin]"
}
set groups [open $out/clock_groups.txt w]
puts $groups "# mode $mode corner $corner clocks $clocks"
foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
    set name [get_full_name $pin]
    if {[lsearch -exact $slices [lindex [split $name /] 0]] >= 0} continue
    puts $groups "group $name [gate_above $pin]"
}
close $groups

# TAP GATE ENABLES
set taps [open $out/tap_enables.txt w]
puts $taps "# mode $mode corner $corner clocks $clocks"
foreach slice $slices {
    set gate u_gate[string index $slice end].u_cell
    set enable [get_pins $gate/ENA]
    puts $taps [format "%s %s %.1f %.1f" $slice $gate [get_property $enable slack_max] [get_property $enable slack_min]]
}
close $taps

# SLICE PORTS
# The boundary is taken at the slice's leaf pins on each port net: the loads for an input, the driver for an output.
# The short port wire inside the slice therefore counts to the spine. For each port the file gives the latest arrival
# and earliest setup required time at that boundary, and the earliest arrival and latest hold required time.
proc time_of {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
    return $value
}

set ports [open $out/slice_ports.txt w]
puts $ports "# mode $mode corner $corner clocks $clocks"
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set name [$pin port_name]
        if {$name eq "clk"} continue
        set direction [get_property $pin direction]
        set inside {}
        set outside {}
        foreach leaf [leaf_pins $pin] {
            if {[string first $slice/ [get_full_name $leaf]] == 0} { lappend inside $leaf } else { lappend outside $leaf }
        }
        if {$direction eq "input"} {
            set boundary [lmap leaf $inside { if {[get_property $leaf direction] ne "input"} continue; set leaf }]
            set ends $boundary
        } else {
            set boundary [lmap leaf $inside { if {[get_property $leaf direction] ne "output"} continue; set leaf }]
            set ends $outside
        }
        if {![llength $boundary] || ![llength $ends]} {
            puts $ports "$slice $name $direction unused"
            continue
        }
        if {[sta::pin_sim_logic_value [lindex $boundary 0]] in {0 1}} {
            puts $ports "$slice $name $direction constant"
            continue
        }
        set late {}
        set early {}
        set setup_required {}
        set hold_required {}
        foreach edge {rise fall} {
            set latest ""
            set earliest ""
            foreach leaf $boundary {
                set value [time_of $leaf arrival_max_$edge]
                if {$value ne "" && ($latest eq "" || $value > $latest)} { set latest $value }
                set value [time_of $leaf arrival_min_$edge]
                if {$value ne "" && ($earliest eq "" || $value < $earliest)} { set earliest $value }
            }
            if {$latest ne ""} { lappend late $latest }
            if {$earliest ne ""} { lappend early $earliest }

            # An input's loads are its own ends. An output's ends are the spine's loads, whose required times are
            # moved back to the slice's driver by the wire between them.
            foreach leaf $ends {
                if {$direction eq "input"} {
                    set latest [time_of $leaf arrival_max_$edge]
                    set earliest [time_of $leaf arrival_min_$edge]
                }
                set slack [time_of $leaf slack_max_$edge]
                if {$slack ne "" && $latest ne ""} { lappend setup_required [expr {$slack + $latest}] }
                set slack [time_of $leaf slack_min_$edge]
                if {$slack ne "" && $earliest ne ""} { lappend hold_required [expr {$earliest - $slack}] }
            }
        }
        if {![llength $late] || ![llength $early] || ![llength $setup_required] || ![llength $hold_required]} {
            puts $ports "$slice $name $direction untimed"
            continue
        }
        puts $ports [format "%s %s %s timed %.1f %.1f %.1f %.1f" $slice $name $direction \
            [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$setup_required] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$hold_required]]
    }
}
close $ports

# SUMMARY
if {$setup_violations || $hold_violations} {
    set verdict missed
} elseif {$clocks eq "ideal"} {
    set verdict estimate
} else {
    set verdict met
}
set summary [open $out/summary.txt.new w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "clocks $clocks"
puts $summary "top_netlist [file normalize $top_netlist]"
puts $summary "slice_netlist [file normalize $slice_netlist]"
puts $summary "top_spef [file normalize $top_spef]"
puts $summary "slice_spef [file normalize $slice_spef]"
puts $summary "sdc $sdc"
puts $summary "period_ps [get_property [get_clocks clk] period]"
puts $summary "setup_wns_ps [ps $setup_wns]"
puts $summary "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $summary "setup_violations $setup_violations"
puts $summary "hold_wns_ps [ps $hold_wns]"
puts $summary "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
puts $summary "hold_violations $hold_violations"
puts $summary "verdict $verdict"
close $summary
file rename -force $out/summary.txt.new $out/summary.txt
puts [read [open $out/summary.txt]]

if {$verdict ne "met"} { exit 2 }
