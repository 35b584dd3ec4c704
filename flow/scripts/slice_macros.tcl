source [file join [file dirname [info script]] slice_setup.tcl]
load_slice 2_1_floorplan.odb slow

# MACRO BAND
# Columns are laid from the west core edge, each with its lowest macro flush with the south core
# edge. A stacked half sits on the one below it. The bucket table alone stands against the north core
# edge, so that the request and result pins face open rows where their nets can turn north.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(FOOTPRINT)]} {
    source [file join [file dirname [info script]] footprint.tcl]
    footprint_macros
} else {
    set core [$block getCoreArea]
    set x [expr {[$core xMin] / double($dbu)}]
    set core_south [expr {[$core yMin] / double($dbu)}]
    set core_north [expr {[$core yMax] / double($dbu)}]
    set bucket [lindex [dict get [slice_macros] bucket] 0]
    set columns [band_columns]
    foreach column $columns width [band_widths $columns] {
        if {$column ne "channel"} {
            set y $core_south
            if {[lindex $column 1] eq $bucket} {
                set y [expr {$core_north - [[$bucket getMaster] getHeight] / double($dbu)}]
            }
            foreach macro [lrange $column 1 end] {
                place_macro -macro_name [$macro getName] -location [list $x $y] -orientation [lindex $column 0] -exact
                set y [expr {$y + [[$macro getMaster] getHeight] / double($dbu)}]
            }
        }
        set x [expr {$x + $width}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-48s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# KEEP-OUTS
# Rows stop 1.08 um short of every macro, which keeps cells off the macro edges and their pins' ends.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

write_db $slice_work/2_2_macros.odb
