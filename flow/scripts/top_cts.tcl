source [file dirname [info script]]/top_setup.tcl
load_top 3_place.odb {slow fast}
free_test_controls
set_routing_layers -signal M2-M7 -clock M4-M7

# Trunk, branches and the spine tree are estimated as M5, the layer that carries them.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270
set die [$block getDieArea]
set centre_x [expr {[ord::dbu_to_microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
set clock_buffer BUFx12f_ASAP7_75t_L
set buffer_width [ord::dbu_to_microns [[[ord::get_db] findMaster $clock_buffer] getWidth]]

# A clock cell stands on the site and row nearest to the point, in the row's orientation, and stays there.
proc place_clock_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu_x [ord::microns_to_dbu [expr {round($x / $::site_width) * $::site_width}]]
  set dbu_y [ord::microns_to_dbu [expr {round($y / $::row_height) * $::row_height}]]
  set found 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $dbu_y && $dbu_x >= [$box xMin] && $dbu_x < [$box xMax]} {
      $inst setOrient [$row getOrient]
      set found 1
    }
  }
  if {!$found} {
    error "no row for [$inst getName] at $x $y"
  }
  $inst setLocation $dbu_x $dbu_y
  $inst setPlacementStatus FIRM
}

# A buffer on a new net, whose input joins the given net.
proc add_clock_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  place_clock_cell $inst $x $y
  return $output_net
}

proc move_loads {to_net loads} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to_net
  }
}

# CLOCK TRUNK
# The trunk runs up the spine's centre line from the clk pin to the root, which stands in the row between
# the two pairs of tap gates. The buffer at the pin drives the whole trunk, since every stage adds to the
# slices' insertion.
set clock_net [[$block findBTerm clk] getNet]
set tap_gates {}
foreach slice {0 1 2 3} {
  lappend tap_gates [$block findInst u_gate$slice.u_cell]
}
set south_gate_y [ord::dbu_to_microns [lindex [[lindex $tap_gates 0] getLocation] 1]]
set north_gate_y [ord::dbu_to_microns [lindex [[lindex $tap_gates 2] getLocation] 1]]
set root_y [expr {($south_gate_y + $north_gate_y) / 2}]
set trunk_x [expr {$centre_x - $buffer_width / 2}]
set first_row_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set old_loads [$clock_net getITerms]
set pin_buffer BUFx16f_ASAP7_75t_L
set pin_buffer_x [expr {$centre_x - [ord::dbu_to_microns [[[ord::get_db] findMaster $pin_buffer] getWidth]] / 2}]
set trunk [add_clock_buffer clock_trunk $pin_buffer $clock_net $pin_buffer_x $first_row_y]
set root [add_clock_buffer clock_root $clock_buffer $trunk $trunk_x $root_y]

# TAP GATES AND SPINE ENTRY
# The root feeds the four tap gates, the spine's clock gates through clock_spine, and the spine's ungated
# registers through clock_registers. Those two stand on the centre line, one row beyond the gates.
set gate_clocks [lmap gate $tap_gates {$gate findITerm CLK}]
move_loads $root $gate_clocks
set spine [add_clock_buffer clock_spine $clock_buffer $root $trunk_x [expr {$north_gate_y + $row_height}]]
set registers [add_clock_buffer clock_registers $clock_buffer $root $trunk_x [expr {$south_gate_y - $row_height}]]
set spine_gates {}
set spine_registers {}
foreach iterm $old_loads {
  if {[lsearch -exact $gate_clocks $iterm] >= 0} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend spine_gates $iterm
  } else {
    lappend spine_registers $iterm
  }
}
move_loads $spine $spine_gates
move_loads $registers $spine_registers

# SLICE BRANCHES
# Each gate drives one buffer beside it, which drives the wire to its slice's clock pin. The four buffers
# stand mirrored about both centre lines, in the rows of clock_spine and clock_registers, so the four
# branches are equal.
set branch_offset 2.0
foreach slice {0 1 2 3} dx {-1 1 -1 1} y [list $south_gate_y $south_gate_y $north_gate_y $north_gate_y] {
  set gate [lindex $tap_gates $slice]
  set gated_net [[$gate findITerm GCLK] getNet]
  set x [expr {$dx < 0 ? $centre_x - $branch_offset - $buffer_width : $centre_x + $branch_offset}]
  set y [expr {$y < $root_y ? $y - $row_height : $y + $row_height}]
  set branch [add_clock_buffer clock_branch$slice $clock_buffer $gated_net $x $y]
  move_loads $branch [list [[$block findInst u_slice$slice] findITerm clk]]
}

# SPINE CLOCK GATES
# Each spine clock gate stays by its registers, where its enable is made, and is fed by a buffer of its own
# at the root. The long wire to the gate is then driven like a slice branch, and the delay that balances the
# gate sits at the root on short wires, where it tracks the slices' buffers from corner to corner.
set gate_step 1.35
set side_count {south 0 north 0}
foreach iterm $spine_gates {
  set gate [$iterm getInst]
  set gate_y [ord::dbu_to_microns [lindex [$gate getLocation] 1]]
  set side [expr {$gate_y < $root_y ? "south" : "north"}]
  set index [dict get $side_count $side]
  dict incr side_count $side
  set x [expr {$centre_x + (($index % 8) - 4) * $gate_step}]
  set rows [expr {3 + $index / 8}]
  set y [expr {$side eq "south" ? $root_y - $rows * $row_height : $root_y + $rows * $row_height}]
  set feed [add_clock_buffer clock_feed[string map {_ ""} [$gate getName]] $clock_buffer $spine $x $y]
  move_loads $feed [list $iterm]
}

# SPINE AND RING TREES
# The spine's two nets and every net behind a spine clock gate get a tree. The ring clock gets a small
# tree of its own from its pin.
set tree_nets {clock_spine_net clock_registers_net ring_clk}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $tap_gates $inst] < 0} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf $clock_buffer \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The tree builder does not balance the gated branches against each other or against the slices. Each
# group of spine registers (those behind one clock gate, and the ungated ones) is delayed at its entry by
# whole buffers until its mean arrival reaches the target set below. A slice counts as its clock pin plus
# the middle of its own insertion from the view.
source [file dirname [info script]]/top_clock.tcl
set delay_cell BUFx2_ASAP7_75t_L
set tolerance 8.0

proc add_delay {pin_name count} {
  if {$count < 1} {
    return
  }
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set before [get_property $pin arrival_max_rise]
  for {set i 0} {$i < $count} {incr i} {
    set name clock_delay_[incr ::clock_delays]
    insert_buffer -buffer_cell $::delay_cell -load_pins [list $pin] -buffer_name $name -net_name $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  estimate_parasitics -placement
  set ::delay_step [expr {([get_property $pin arrival_max_rise] - $before) / $count}]
}
set clock_delays 0

# The first guess of one buffer's delay is high, so the first chain stops short of the target. Each
# insertion then measures it.
set delay_step 25.0

# Every group is balanced to one target. The second pass clocked the request ports' input registers
# 25 ps ahead of the rest, to meet their hold against the pins' zero minimum delay with fewer buffers;
# in flat timing at SS they were then the earliest registers of the die (279.4 ps against 389.1 ps for
# the latest slice register, 109.6 ps of skew against the limit of 100).
#
# The target is the later of the slices' mean and the latest group.
# Slices short of it get the same number of buffers in each branch, so the four branches stay equal.
set latest [group_mean_max [spine_groups]]
set target [expr {max([slice_mean], $latest)}]
puts [format "Slices %.1f ps, latest spine group %.1f ps" [slice_mean] $latest]
set slice_short [expr {$target - [slice_mean]}]
if {$slice_short > $tolerance} {
  add_delay clock_branch0/A 1
  set count [expr {max(1, round($slice_short / $delay_step))}]
  add_delay clock_branch0/A [expr {$count - 1}]
  foreach slice {1 2 3} {
    add_delay clock_branch$slice/A $count
  }
}

# Spine groups short of the target by more than a buffer or two share a chain ahead of clock_spine and
# clock_registers, and each group then gets its own.
set common_short [expr {$target - $latest}]
if {$common_short > $tolerance} {
  add_delay clock_spine/A [expr {int($common_short / $delay_step)}]
  add_delay clock_registers/A [expr {int($common_short / $delay_step)}]
}
for {set round 0} {$round < 3} {incr round} {
  dict for {entry arrivals} [spine_groups] {
    set short [expr {$target - [mean $arrivals]}]
    if {$short > $tolerance} {
      add_delay $entry [expr {max(1, int($short / $delay_step))}]
    }
  }
}
detailed_placement
estimate_parasitics -placement
report_clock_taps $top_build/4_cts_clock_built.rpt
write_db $top_build/4_1_cts.odb

# TIMING WITH THE TREE
# The SDC is read again, so the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
free_test_controls
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
# Wires over 70 um get repeaters, since the scan outputs of the west slices cross the whole spine to the
# east pins within the port budget.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 70
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold 5
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_db $top_build/4_cts.odb
report_clock_taps $top_build/4_cts_clock.rpt
hold_test_controls
report_stage 4_cts
