source [file join [file dirname [info script]] slice_setup.tcl]
set ::clock_tree_built 1
load_slice 5_4_mend.odb {slow fast}
set block [ord::get_db_block]
set report_dir $slice_work/reports

# FILL
# Every free site in every row is filled, so the wells run through. Taps stay where they are, and no
# decap is used, since a decap added after routing can break spacing to the wires.
set fillers {}
foreach vt $::env(SLICE_VT) {
    set suffix [string range $vt 0 end-2]
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $slice_work/6_final.odb
write_def $slice_work/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $slice_work/6_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $slice_work/6_final_slow.spef
file copy -force $slice_work/6_final_slow.spef $slice_work/6_final_typical.spef
file copy -force $slice_work/6_final_slow.spef $slice_work/6_final_fast.spef
read_spef -corner slow $slice_work/6_final_slow.spef
read_spef -corner fast $slice_work/6_final_fast.spef

# REPORTS
set report_stage final
source [file join [file dirname [info script]] slice_report.tcl]
source [file join [file dirname [info script]] slice_clock_report.tcl]
slice_clock_report $report_dir/final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
