# RELEASE BOX AND DIE AREA
# The ECO routes with the die area cut to release 1.0's box (slice_hash_select.tcl). This stage runs
# after the final stage in two sessions: the first gives the final database the release's die area
# back (die.txt) and writes its DEF again; the second builds the database from the kit's LEFs and that
# DEF, so that its box follows the cells and wires alone, and fails unless the box is the release's,
# since the top was laid out against the release's abstract, whose obstructions are that box.
set step $::env(HASH_SELECT_BOUNDS_STEP)
set work $::env(SLICE_WORK)
proc read_box {file} {
    set handle [open $file]
    set box [string trim [read $handle]]
    close $handle
    if {[llength $box] != 4} { error "$file holds no box" }
    return $box
}
if {$step eq "def"} {
    read_db $work/6_final.odb
    set block [ord::get_db_block]
    if {[llength [$block getObstructions]]} { error "the final database holds obstructions" }
    set cut [$block getDieArea]
    set cut [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
    if {$cut ne [read_box $work/reports/bounds.txt]} { error "the final database's die area $cut is not the release box" }
    set die [odb::Rect]
    $die init {*}[read_box $work/reports/die.txt]
    $block setDieArea $die
    puts "Die area: $cut given back as [read_box $work/reports/die.txt]"
    write_def $work/6_final.def
} elseif {$step eq "db"} {
    set lefs $::env(HASH_SELECT_LEFS)
    read_lef [lindex $lefs 0]
    foreach lef [lrange $lefs 1 end] { read_lef $lef }
    read_def $work/6_final.def
    set block [ord::get_db_block]
    set box [$block getBBox]
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set die [$block getDieArea]
    set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set release [read_box $work/reports/bounds.txt]
    set handle [open $work/reports/bounds_final.txt w]
    puts $handle $found
    close $handle
    puts "Box of the final database: $found; release 1.0's: $release; die area $die"
    if {$die ne [read_box $work/reports/die.txt]} { error "the final DEF's die area $die is not the release's" }
    if {$found ne $release} { error "the final database's box $found is not release 1.0's $release" }
    write_db $work/6_final.odb
} else {
    error "HASH_SELECT_BOUNDS_STEP is def or db, not $step"
}
