source [file join [file dirname [info script]] slice_setup.tcl]
set ::clock_tree_built 1
load_slice 6_final.odb slow
read_spef $slice_work/6_final_slow.spef
set block [ord::get_db_block]

# DRIVERS OVER THE SLEW LIMIT
# A hold buffer placed by the ECO can drive a wire that it is too weak for, and no repair follows the
# ECO's route. Such a driver is swapped to its SLVT flavour, which has the same footprint and pins, so
# the wires and the extracted parasitics stay as they are. The database was written before its
# extraction, so it still holds the router's patches.
set limit 300.0
set swapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            set faster [[ord::get_db] findMaster ${base}SL]
            if {$faster eq "NULL"} { error "no SLVT flavour of [$master getName]" }
            $inst swapMaster $faster
            lappend swapped [format "%s %s %.1f ps" [$inst getName] [$master getName] $slew]
        }
    }
}
puts "Drivers over $limit ps swapped to SLVT: [llength $swapped]"
foreach line $swapped { puts "  $line" }

if {[llength $swapped]} {
    write_db $slice_work/6_final.odb
    write_def $slice_work/6_final.def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $slice_work/6_final.v
}
report_check_types -max_slew -violators
