source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/top_clock.tcl
source [file dirname [info script]]/route_retry.tcl
set ::clock_tree_built 1
# Sign-off checks hold at TT as well, where the slice's typical view can leave stage C closer than at either
# end, so the ECO repairs hold at all three corners.
load_top 5_route.odb {slow typical fast}
free_test_controls
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED TOP
# ASAP7 has one set of extraction rules, so the typical corner reads the slow corner's SPEF.
foreach corner {slow typical fast} {
  read_spef -corner $corner $top_build/5_2_route_[expr {$corner eq "typical" ? "slow" : $corner}].spef
}

# PORT REFERENCES WITH THE WIRES
source [file dirname [info script]]/top_scene.tcl
read_sdc_with_wires
puts "Routed, before the ECO"
puts "Worst setup slack at slow: [worst_slack max slow] ps"
foreach corner {slow typical fast} {
  puts "Worst hold slack at $corner: [worst_slack min $corner] ps"
}
report_clock_taps $top_build/5_3_eco_clock_before.rpt

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SLICE BRANCHES AGAINST THE SLICE VIEW
# The spine was balanced against the slice view of its time, by placement estimates and by each pin's
# latest arrival. Here each branch gets the same whole number of BUFx2 to bring the slices' mean flop
# arrival back to the spine's, both as flat timing and the slice port budgets count them: each register
# midway between its early and late arrival at SS, and a slice's flops by its clk pin and the mean that the
# slice's views stage measured at that pin's slew. In the fifth pass the older count (latest arrivals and
# the middle of the view's insertion) put one buffer in each branch, which left the slices' flops 16 to
# 22 ps after the spine's in flat timing. One buffer is about 23 ps at SS.
set buffer_delay 23.0
foreach scene {slow fast} {
  set slice_means [scene_slice_means $scene]
  puts [format "Mean flop arrival at %s: slices %s, spine %.1f ps" $scene \
    [join [lmap value $slice_means {format %.1f $value}] " "] [scene_spine_mean $scene]]
}
set early [expr {[scene_spine_mean slow] - [mean [scene_slice_means slow]]}]
set count [expr {max(0, int(round($early / $buffer_delay)))}]
puts [format "Slices %.1f ps before the spine's mean at SS: %d buffers a branch" $early $count]
set eco_buffers 0
foreach slice {0 1 2 3} {
  set pin [get_pins clock_branch$slice/A]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set name clock_eco_[incr eco_buffers]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name $name -net_name $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# CLOCK LEAVES
# A leaf net of the spine or ring tree whose registers lie far apart, so that the slew at one of them
# passes 50 ps at TT, is split at the widest gap between its registers along the longer side. Sign-off
# holds clock pins to 60 ps at TT; these leaves are long wires, whose slew changes little between corners
# (68.2 ps at TT and 74.5 at SS on the one that failed the third pass, where the ECO split only leaves
# over 75 ps at SS), and the 10 ps allow for the wires that the router draws anew. The part nearer the
# leaf's buffer stays on it, and the other part gets a copy of that buffer, fed from the same net and
# placed among its registers. The leaf keeps its number of stages: a new stage below the leaf (a BUFx8
# for each part, as in the second pass) made its 18 registers 40 ps later than the rest of their group in
# flat timing at SS.
set leaf_slew_limit 50.0
set typical_scene [sta::find_scenes typical]
proc typical_slew {pin_name} {
  set worst 0.0
  foreach vertex [[get_pins $pin_name] vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $::typical_scene max 0 2])}]
    }
  }
  return $worst
}
set split 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
    continue
  }
  set worst 0.0
  foreach iterm $sinks {
    set worst [expr {max($worst, [typical_slew [[$iterm getInst] getName]/CLK])}]
  }
  if {$worst <= $leaf_slew_limit} {
    continue
  }
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half 1
  set widest 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set half $i
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set parts {}
  foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    lappend parts [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $group]
  }
  set parts [lsort -real -index 0 $parts]
  lassign [lindex $parts end] distance x y group

  # In the first 1.2 build the part that stayed with the buffer was the ring registers at the spine's centre,
  # 100 um from it, and their clock pins reached 98 ps at TT. Where the build sets TOP_LEAF_BUFFER_MOVE, the
  # buffer moves to the middle of the part that it keeps.
  if {[info exists ::env(TOP_LEAF_BUFFER_MOVE)] && $::env(TOP_LEAF_BUFFER_MOVE) eq "1"} {
    lassign [lindex $parts 0] kept_distance kept_x kept_y
    $driver setLocation [expr {int($kept_x)}] [expr {int($kept_y)}]
    $driver setPlacementStatus PLACED
    puts [format "Clock leaf %s buffer moved %.1f um to its registers" [$net getName] \
      [expr {$kept_distance / [$block getDbUnitsPerMicron]}]]
  }
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set name clock_leaf_[incr split]
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set clone_net [odb::dbNet_create $block $name]
  $clone_net setSigType CLOCK
  [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
  foreach iterm [$clone getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $clone_net
    }
  }
  foreach point $group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation [expr {int($x)}] [expr {int($y)}]
  $clone setPlacementStatus PLACED
  puts [format "Clock leaf %s split, %.1f ps at TT over %d registers" [$net getName] $worst [llength $sinks]]
}

# A group whose latest register arrives more than 10 ps after the slices' latest gives up one BUFx2 of the
# chain at its entry.
lassign [slice_insertion] low high
set slice_latest 0.0
foreach slice {0 1 2 3} {
  set slice_latest [expr {max($slice_latest, [get_property [get_pins u_slice$slice/clk] arrival_max_rise] + $high)}]
}
dict for {entry arrivals} [spine_groups] {
  if {[tcl::mathfunc::max {*}$arrivals] <= $slice_latest + 10.0} {
    continue
  }
  set chain_end ""
  foreach iterm [[[sta::sta_to_db_pin [get_pins $entry]] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_delay_* [[$iterm getInst] getName]]} {
      set chain_end [[$iterm getInst] getName]
    }
  }
  if {$chain_end ne ""} {
    remove_buffers [get_cells $chain_end]
    puts [format "Group %s ends %.1f ps after the slices: %s removed" $entry \
      [expr {[tcl::mathfunc::max {*}$arrivals] - $slice_latest}] $chain_end]
  }
}

# OUTPUT PATHS
# In the third pass, the path from the first slice's last scan register to scan_out[1] met by 11.7 ps here
# and missed by 1.8 ps at sign-off, and flat timing, which reads the slice's own netlist in place of its
# view, read 12.5 ps worse again. Every RVT buffer and inverter of the top on a path to an output that
# meets by less than 40 ps at SS becomes its LVT twin, of the same size and pins; on the routed third-pass
# database this took the worst scan output from 11.7 to 44.9 ps.
proc paths_to_lvt {paths} {
  set swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || ![$inst is_leaf]} {
        continue
      }
      if {[regexp {^((BUF|INV)[^_]*_ASAP7_75t)_R$} [get_name [$inst cell]] -> stem]} {
        replace_cell $inst [lindex [get_lib_cells */${stem}_L] 0]
        incr swaps
      }
    }
  }
  return $swaps
}
set output_swaps [paths_to_lvt [find_timing_paths -to [all_outputs] -path_delay max -scenes slow \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max 40]]
puts "Output paths: $output_swaps buffers and inverters to LVT"

# SLICE SCAN OUTPUTS
# A slice's scan output crosses the spine to its pin with no register between, within the spine's share
# of the slice port budget (the slice keeps 740 to 780 ps of the cycle). In the fifth pass flat timing gave
# the spine's share -12.4 ps at SS at u_slice0/scan_out[2], whose wire to the pin ran through six RVT
# buffers in 323 ps; their LVT twins made it 264 ps on that database. Every RVT buffer and inverter on
# these paths takes its LVT twin, whatever the slack that this session reads at the top's pin.
set scan_swaps [paths_to_lvt [find_timing_paths -through [get_pins {u_slice*/scan_out[*]}] -path_delay max \
  -scenes slow -group_path_count 100 -endpoint_path_count 1]]
puts "Slice scan outputs: $scan_swaps buffers and inverters to LVT"

# SLICE RESET DRIVERS
# The slice's share of the rst_n budget counts from its port, so the port's slew is the slice's time. In the
# first build of release 1.3 an INVx1 drove each port and its wire at 226 ps of slew at SS, the slice's hold
# buffer behind the port took 84 ps, and the slice side missed by 10.9 ps. Where the build names a master in
# TOP_SLICE_RESET_DRIVER, the inverter that drives each slice's rst_n takes it.
if {[info exists ::env(TOP_SLICE_RESET_DRIVER)] && $::env(TOP_SLICE_RESET_DRIVER) ne ""} {
  set reset_master [[ord::get_db] findMaster $::env(TOP_SLICE_RESET_DRIVER)]
  if {$reset_master eq "NULL"} { error "no master $::env(TOP_SLICE_RESET_DRIVER)" }
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set net [[[ord::get_db_block] findInst $slice] findITerm rst_n]
    set driver ""
    foreach iterm [[$net getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} {
      error "$slice/rst_n is not driven by an inverter"
    }
    puts "Slice reset driver [$driver getName]: [[$driver getMaster] getName] to [$reset_master getName]"
    $driver swapMaster $reset_master
  }
}
puts "Worst setup slack at slow after the swaps: [worst_slack max slow] ps"

# REPAIR
# Nets keep their extracted parasitics, and the repair estimates only what it changes. A first try that
# also timed the request and core scan inputs 4 ps early for hold inserted 131 hold buffers at the pin
# strips where 11 had served, and the incremental global route did not finish in 90 minutes.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold 5
detailed_placement
check_placement -verbose

# NETS ROUTED AGAIN
# The router finds access points again for every pin, and a pin beside a new or moved cell can lose the one
# that its old wire ends on (DRT-1231 on untouched scan pins in the third pass). Every net therefore loses
# its wires and is routed again. The guides come from a full global route with the settings of the grt
# stage: in this pass the incremental global route, with 46 hold buffers among the request pins, stayed in
# maze routing for over 30 minutes on one thread.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] \
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $changed cells new, resized or moved; wires of $rerouted nets taken up"
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $top_build/5_3_congestion.rpt -verbose
report_clock_taps $top_build/5_3_eco_clock.rpt

# DETAILED ROUTE AND FILL
# A try that stops on a pin without access point is repeated from the database saved here. Fill and
# the database's write follow in the session whose route succeeded.
set fill_cells {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set finish [join [list \
  [list filler_placement $fill_cells] \
  global_connect \
  [list check_placement -verbose] \
  [list write_db $top_build/5_3_eco.odb]] "\n"]
detailed_route_with_retries $top_build/5_3_eco_unrouted.odb $finish \
  -output_drc $top_build/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
