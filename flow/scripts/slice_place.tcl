source [file join [file dirname [info script]] slice_setup.tcl]
load_slice 2_floorplan.odb {slow fast}
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Routability-driven placement spreads the cells at the request and result pins, where 354 nets
# enter a strip of 12.5 um.
global_placement -density 0.6 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
# Flops are grouped by the clock gate that drives them, so that nearly every shift path stays inside
# one branch of the tree and needs no hold buffer. Each group is ordered along a serpentine of 10 um
# stripes from the south, the groups follow each other in the order of their first flop, and the list
# is cut into four chains of nearly equal length, each from scan_in to scan_out. SDFH has only QN, so
# every stage inverts.
set stripe [expr {10.0 * [$block getDbUnitsPerMicron]}]
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / $stripe)}]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set ordered {}
dict for {clock members} $groups {
    set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
    lappend ordered [list {*}[lrange [lindex $members 0] 0 1] [lmap member $members { lindex $member 2 }]]
}
set flops {}
foreach group [lsort -integer -index 1 [lsort -integer -index 0 $ordered]] { lappend flops {*}[lindex $group 2] }
set chains 4
set count [llength $flops]
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop [lrange $flops $first $last] {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lappend tie_nets [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}

# The RTL ties scan_out low. A tie cell that drove nothing else is removed with its net.
foreach net [lsort -unique $tie_nets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $iterms] != 1} continue
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
}

# TIES AND PORT BUFFERS
foreach tie {TIEHIx1 TIELOx1} port {H L} {
    set cell ${tie}_ASAP7_75t_[string range [lindex $::env(SLICE_VT) 0] 0 end-2]
    repair_tie_fanout -separation 1 $cell/$port
}
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement

# optimize_mirroring takes nets of equal length in the order of their heap addresses, so two runs can
# flip different cells. The speed grade leaves it out, so that a rebuild gives the same placement.
if {![info exists ::env(SLICE_MIRRORING)] || $::env(SLICE_MIRRORING)} {
    optimize_mirroring
}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source [file join [file dirname [info script]] slice_report.tcl]

write_db $slice_work/3_place.odb
