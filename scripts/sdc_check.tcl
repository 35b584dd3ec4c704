# INPUTS
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    if {![file readable $::env($name)]} { error "$name: no file $::env($name)" }
    return $::env($name)
}

set level $::env(SDC_CHECK_LEVEL)
if {$level ni {lpm_slice lpm_top}} { error "SDC_CHECK_LEVEL is lpm_slice or lpm_top, not $level" }
set sdc [input_file SDC_CHECK_SDC]
set netlist [input_file SDC_CHECK_NETLIST]
set corners {slow fast}
foreach corner $corners {
    set spef($corner) [input_file SDC_CHECK_SPEF_$corner]
    if {$level eq "lpm_top"} { set slice_liberty($corner) [input_file SDC_CHECK_SLICE_LIB_$corner] }
}
set out $::env(SDC_CHECK_OUT)
file mkdir [file dirname $out]
file delete $out

# LIBERTY FOR BOTH CORNERS
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
    if {$level eq "lpm_top"} { read_liberty -corner $corner $slice_liberty($corner) }
}

# NETLIST AND PARASITICS
read_verilog $netlist
link_design $level
foreach corner $corners {
    read_spef -corner $corner $spef($corner)
}

# CONSTRAINTS
# A name that matches nothing is only a warning to the timer, so every message of the read is kept.
# The timer's warnings bypass a string redirect and reach only the console and the log.
log_begin $out.read.log
set sdc_failed [catch {read_sdc $sdc} sdc_error]
log_end
set file [open $out.read.log]
set messages [lsearch -all -inline -regexp [split [read $file] \n] {(?i)warning|error}]
close $file
if {$sdc_failed} { lappend messages "read stopped: $sdc_error" }

# REFERENCE PINS
# Each -reference_pin must name a clock pin of a register in this netlist.
set file [open $sdc]
set text [read $file]
close $file
set references [dict create]
foreach {match name} [regexp -all -inline -- {-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|[^\]\s]+)\]} $text] {
    dict set references [string trim $name "{}"] 1
}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] 1 }
set bad_references {}
dict for {name -} $references {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || ![dict exists $register_clock_pins [get_full_name $pin]]} { lappend bad_references $name }
}

# CONSTRAINT COVERAGE
proc setup_count {flag} {
    sta::redirect_string_begin
    check_setup -verbose $flag
    set listing [sta::redirect_string_end]
    return [llength [lsearch -all -regexp [split $listing \n] {^\s+\S}]]
}

# RECORD
set record [open $out.new w]
puts $record "# level $level sdc [file normalize $sdc] netlist [file normalize $netlist]"
foreach message $messages { puts $record "message [string trim [string map {\n " "} $message]]" }
puts $record "reference_pins [dict size $references]"
foreach name $bad_references { puts $record "bad_reference $name" }
if {!$sdc_failed} {
    foreach flag {-no_input_delay -no_output_delay -unconstrained_endpoints} {
        puts $record "[string range $flag 1 end] [setup_count $flag]"
    }
    foreach corner $corners {
        puts $record [format "%s setup_ps %.2f" $corner [sta::worst_slack -scene $corner -max]]
        puts $record [format "%s hold_ps %.2f" $corner [sta::worst_slack -scene $corner -min]]
    }
}
close $record
file rename -force $out.new $out
puts [read [open $out]]
