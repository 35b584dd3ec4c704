read_db $::env(HASH_SELECT_START)

# Taps and fillers have no logic and stay out of the netlist that the patch compares.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(HASH_SELECT_NETLIST)
