source [file join [file dirname [info script]] slice_setup.tcl]
set ::clock_tree_built 1

# OUTPUT PORT MARGIN
# The detailed router of the ECO's routes rips up and routes again release nets near its markers, and
# in run 14b it did so with net2177, the net from rebuffer2181 to the output buffer of scan_out[3]:
# same pins, a longer wire (17.6 fF against release 1.0's 11.9), and the slice's setup slack at that
# port fell from the release's +24.0 ps to +9.9 ps at SS. The own check of the slice budgets, which
# times the port against the top's clock, then failed by 6.6 ps at u_slice3/scan_out[3]. Here every
# output port whose setup slack at SS is under 20 ps, about the release's smallest (24.0 ps), has the
# cells of its worst path, from the port back to the launching flop, given their SLVT twins. A twin
# has the same footprint and pins, so no cell moves and no wire changes. Flops and clock cells keep
# their masters. The stage runs after the mending, on that database's extraction, which runs in a
# session of its own (step extract), since extraction drops the router's patches from the database in
# memory; the swap follows in another (step swap), which writes the database back.
set step $::env(HASH_SELECT_PORTS_STEP)
set stage 5_4_mend
if {$step eq "extract"} {
    load_slice $stage.odb slow
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $slice_work/${stage}_ports.spef
    exit
} elseif {$step ne "swap"} {
    error "HASH_SELECT_PORTS_STEP is extract or swap, not $step"
}

load_slice $stage.odb slow
read_spef $slice_work/${stage}_ports.spef
set block [ord::get_db_block]
set db [ord::get_db]
set margin 0.020

proc port_slack {port} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay max]
    if {![llength $ends]} { return "" }
    return [[lindex $ends 0] slack]
}

set swapped 0
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set port [$bterm getName]
    set slack [port_slack $port]
    if {$slack eq "" || $slack >= $margin * 1e-9} continue
    incr ports
    set path [[lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0] path]
    set cells {}
    foreach pin [$path pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential]} break
        if {[lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> base vt]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
        puts "  [$inst getName]: $name to [$twin getName]"
    }
    puts [format "Output port %s: setup %.1f ps at SS, %.1f ps with SLVT twins" $port \
        [expr {$slack * 1e12}] [expr {[port_slack $port] * 1e12}]]
}
puts "Output ports under [expr {$margin * 1000}] ps at SS: $ports; cells given their SLVT twins: $swapped"
puts [format "After the swaps: setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db $slice_work/$stage.odb
