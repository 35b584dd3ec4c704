# FOOTPRINT OF AN EARLIER RELEASE
# Outline, macro places and pin shapes are replayed in database units from a file that
# write_footprint.tcl wrote, and each is compared with the file after it is placed.
source $::env(FOOTPRINT)

proc footprint_microns {values} {
    return [lmap value $values { expr {$value / double($::footprint_dbu)} }]
}

proc footprint_floorplan {site} {
    set block [ord::get_db_block]
    if {[$block getDbUnitsPerMicron] != $::footprint_dbu} { error "footprint database units differ" }
    initialize_floorplan -site $site -die_area [footprint_microns $::footprint_die] \
        -core_area [footprint_microns $::footprint_core]
    foreach {name box want} [list die [$block getDieArea] $::footprint_die core [$block getCoreArea] $::footprint_core] {
        set got [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$got ne $want} { error "$name is $got, not the footprint's $want" }
    }
}

proc footprint_macros {} {
    set block [ord::get_db_block]
    set placed 0
    set unplaced {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set unplaced [$inst getName] 1 }
    }
    foreach entry $::footprint_macros {
        lassign $entry name master orient x y status
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "footprint macro $name is not in the design" }
        if {[[$inst getMaster] getName] ne $master} { error "$name is a [[$inst getMaster] getName], not a $master" }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        if {[list [$inst getOrient] {*}[$inst getLocation]] ne [list $orient $x $y]} {
            error "$name stands at [$inst getOrient] [$inst getLocation], not at the footprint's $orient $x $y"
        }
        dict unset unplaced $name
        incr placed
    }
    if {[dict size $unplaced]} { error "macros without a place in the footprint: [dict keys $unplaced]" }
    puts "Footprint macros placed: $placed"
}

proc footprint_pins {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set placed 0
    foreach entry $::footprint_pins {
        lassign $entry name layer x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "footprint pin $name is not a port of the design" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus $status
        set box [$bpin getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1]} {
            error "pin $name is not the footprint's shape"
        }
        incr placed
    }
    set ports [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
    if {$placed != $ports} { error "footprint places $placed pins for $ports ports" }
    puts "Footprint pins placed: $placed"
}
