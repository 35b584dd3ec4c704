source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/route_retry.tcl
set ::clock_tree_built 1
load_top 5_4_extract.odb {slow typical fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
foreach corner {slow typical fast} {
  read_spef -corner $corner $top_build/5_4_extract_[expr {$corner eq "typical" ? "slow" : $corner}].spef
}
source [file dirname [info script]]/top_scene.tcl
read_sdc_with_wires

# DELAY CELLS OVER THE HOLD NEED
# The ECO's hold repair times a group of registers whose clock it has just made earlier on the wires of
# the old tree. In the 1.2 top it put a second HB4xp67 on request inputs of pipeline 1 where the routed top
# needed one: req1_data[73] then missed setup at SS by 20.6 ps with 83.7 ps of hold to spare at FF. On
# each path that meets setup at SS by less than the margin, the delay cells are taken out, the slowest
# first, while the endpoint's hold at every corner keeps the hold margin after their delay there.
proc min_path_delays {endpoint cells} {
  set delays {}
  foreach corner {slow typical fast} {
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -scenes $corner] 0]
    if {$path eq ""} { return "" }
    dict set delays $corner slack [get_property $path slack]
    set arrival {}
    foreach point [get_property $path points] {
      dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    foreach cell $cells {
      if {![dict exists $arrival $cell/A] || ![dict exists $arrival $cell/Y]} { return "" }
      dict set delays $corner $cell [expr {[dict get $arrival $cell/Y] - [dict get $arrival $cell/A]}]
    }
  }
  return $delays
}

proc trim_delay_cells {margin hold_margin} {
  # A later search retires the paths of an earlier one, so each path is read to names first.
  set found {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match HB*xp67_ASAP7_75t_* [get_property $cell ref_name]]} {
        lappend cells [get_full_name $cell]
      }
    }
    if {[llength $cells]} {
      lappend found [get_full_name [get_property $path endpoint]] [lsort -unique $cells]
    }
  }
  set chosen {}
  foreach {endpoint cells} $found {
    set delays [min_path_delays $endpoint $cells]
    if {$delays eq ""} continue
    set room {}
    foreach corner {slow typical fast} {
      dict set room $corner [expr {[dict get $delays $corner slack] - $hold_margin}]
    }
    foreach cell [lsort -command [list apply {{delays a b} {
        expr {[dict get $delays slow $b] > [dict get $delays slow $a] ? 1 : -1}}} $delays] $cells] {
      if {$cell in $chosen} continue
      set fits 1
      foreach corner {slow typical fast} {
        if {[dict get $delays $corner $cell] > [dict get $room $corner]} { set fits 0 }
      }
      if {!$fits} continue
      foreach corner {slow typical fast} {
        dict set room $corner [expr {[dict get $room $corner] - [dict get $delays $corner $cell]}]
      }
      lappend chosen $cell
      puts [format "Delay cell %s off %s: %.1f ps at SS, %.1f ps at FF" $cell $endpoint \
        [dict get $delays slow $cell] [dict get $delays fast $cell]]
    }
  }
  return $chosen
}

# Paths within 30 ps of a setup miss at SS keep 10 ps of hold at every corner.
set chosen [trim_delay_cells 30 10]
puts "Delay cells taken out: [llength $chosen]"

# REMOVAL AND ROUTE
# As in the ECO, every net loses its wires and is routed again from a full global route: an incremental
# global route on the extracted database stopped at a pin with no segment (GRT-0703).
remove_fillers
if {[llength $chosen]} {
  remove_buffers {*}$chosen
}

# HOLD ON THE EXTRACTED ECO
# The ECO times the nets of a split clock leaf with no wires. In the second 1.2 build the copy of one ring
# leaf, fed over 160 um of its parent net, clocked the ring output registers up to 59 ps after the others,
# and ring_in_first missed hold at FF by 30.8 ps here and by 19.5 ps at sign-off. The ring domain's misses
# left on the extracted ECO are repaired with the ECO's margin. The clk domain's are the hold stage's: a
# repair of both domains put 290 hold buffers among the request pins, the route lengthened the feed of
# pipeline 1's clock gate from 20.5 to 29.6 fF, and its registers missed hold by 23.7 ps at FF.
free_test_controls
set_false_path -hold -to [get_clocks clk]
repair_hold 5
foreach corner {slow typical fast} {
  puts "Worst ring_clk hold slack at $corner after the repair: [worst_slack min $corner] ps"
}
puts "Worst setup slack at slow after the repair: [worst_slack max slow] ps"
detailed_placement
check_placement -verbose
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Wires of $rerouted nets taken up"
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $top_build/5_4_congestion.rpt -verbose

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
  [list write_db $top_build/5_4_trim.odb]] "\n"]
detailed_route_with_retries $top_build/5_4_trim_unrouted.odb $finish \
  -output_drc $top_build/5_4_trim_drc.rpt -droute_end_iter 64 -verbose 1
