source [file join [file dirname [info script]] slice_setup.tcl]

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SLICE_VT) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_slice_libraries slow
read_verilog $slice_work/1_synth.v
link_design lpm_slice
read_sdc $slice_sdc

# SCAN FLOPS
# Each flop becomes its SDFH twin of the same drive and Vt under the same name. SE follows scan_en,
# and SI is stitched once the flops are placed.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.+)$} [[$inst getMaster] getName] -> drive suffix]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan flops: $swapped"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isCore] && [regexp {^(DFF|DHL|DLL)} $master]} { error "$master [$inst getName] has no scan twin" }
}

# CORE SIZE
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# A speed grade keeps the outline, macro band and pins of an earlier release, and its starting
# utilization is what its synthesis gives in that outline.
if {[info exists ::env(FOOTPRINT)]} {
    source [file join [file dirname [info script]] footprint.tcl]
    footprint_floorplan asap7sc7p5t
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    puts [format "Footprint core %.0f um2, cells %.0f um2, macros %.0f um2, cells and macros %.2f%% of the core" \
        $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
} else {
    # Cells, taps and macros fill 53% of the core. The band of macros sets the width and the height
    # follows from it.
    set columns [band_columns]
    set widths [band_widths $columns]
    set core_width [tcl::mathop::+ {*}$widths]

    # Taps sit at both ends of every row piece and one every 50 um along a row, since alternate rows
    # are offset by the 25 um tap distance. A row in the band is cut into one piece a channel.
    set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_[string range [lindex $::env(SLICE_VT) 0] 0 end-2]]
    set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
    set pieces [llength [lsearch -all $columns channel]]
    set band_height [band_height]
    set core_height [expr {($cell_area + $macro_area) / 0.53 / $core_width}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set band_taps [expr {$band_height / 0.27 * ($pieces * 2 + $core_width / 50.0)}]
        set upper_taps [expr {($core_height - $band_height) / 0.27 * (2 + $core_width / 50.0)}]
        set taps [expr {($band_taps + $upper_taps) * $tap_area}]
        set core_height [expr {($cell_area + $macro_area + $taps) / 0.53 / $core_width}]
    }
    set core_height [snap_up $core_height 0.27]
    set aspect [expr {$core_width / $core_height}]
    puts [format "Core %.2f x %.2f um, aspect %.2f, cells %.0f um2, macros %.0f um2, taps about %.0f um2" \
        $core_width $core_height $aspect $cell_area $macro_area $taps]
    puts "Band columns (um): $widths"
    if {$aspect < 1.0 || $aspect > 1.5} { error "slice aspect ratio $aspect is outside 1 to 1.5" }

    # The margin is a multiple of both the row height and the M4 pitch, so the macros' M4 pins, flush with
    # the core edge, lie on tracks.
    set margin 2.16
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
}
source $platform_dir/openRoad/make_tracks.tcl

write_db $slice_work/2_1_floorplan.odb
