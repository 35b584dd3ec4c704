# RELEASE CELLS HELD IN PLACE AROUND A LEGALIZATION
# A repair after the ECO's route may give a release cell another master. Left free in the legalizer,
# such a cell can move: in probe run 12 the timing repair's legalization moved output2114 by 0.65 um
# and rebuffer2181 by 0.16 um (the resizer keeps a resized cell's centre, so a new width moves its
# origin, and the legalizer then moved it on). Here every cell that was placed before the repair is
# locked, but for a cell that the ECO made and the repair resized, which may move. A release cell
# with a new master goes back to its origin and keeps the new master there, if its outline overlaps
# no other locked cell, and takes its old master back otherwise. The caller sets the cells PLACED
# again after the legalization.
# before: a dict of instance name to {master location} from before the repair; release: a dict whose
# keys are the names of release 1.0's cells.
# Only cells that will be locked count: the legalizer moves the others out of the way.
proc hash_select_overlaps {inst before} {
    set box [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || ![dict exists $before [$other getName]]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
                && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            return 1
        }
    }
    return 0
}

proc hash_select_lock_placed {before release} {
    set db [ord::get_db]
    set locked {}
    set kept 0
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        lassign [dict get $before $name] master location
        if {[[$inst getMaster] getName] ne $master} {
            if {![dict exists $release $name]} continue
            # The resizer keeps a resized cell's centre, which moves its origin.
            $inst setLocation {*}$location
            if {[hash_select_overlaps $inst $before]} {
                $inst swapMaster [$db findMaster $master]
                incr restored
            } else {
                incr kept
            }
        }
        if {[$inst getLocation] ne $location} { error "hash_select_lock_placed: $name moved before the legalization" }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "Cells locked for the legalization: [llength $locked]; release cells with a new master kept in place:\
        $kept, given back their master: $restored"
    return $locked
}

# The names of release 1.0's cells, from the ECO's start database.
proc hash_select_release_names {start} {
    set release_db [odb::dbDatabase_create]
    odb::read_db $release_db $start
    set release [dict create]
    foreach inst [[[$release_db getChip] getBlock] getInsts] { dict set release [$inst getName] 1 }
    odb::dbDatabase_destroy $release_db
    return $release
}

# The pins of release 1.0's nets, from the ECO's start database: a dict of net name to the sorted list of
# its {instance pin} pairs.
proc hash_select_release_nets {start} {
    set release_db [odb::dbDatabase_create]
    odb::read_db $release_db $start
    set nets [dict create]
    foreach net [[[$release_db getChip] getBlock] getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    odb::dbDatabase_destroy $release_db
    return $nets
}
