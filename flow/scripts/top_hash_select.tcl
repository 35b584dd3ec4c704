source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/route_retry.tcl
set ::clock_tree_built 1
load_top $::env(HASH_SELECT_START).odb {slow typical fast}
free_test_controls
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# RELEASED TOP ON THE ECO SLICE
# The top's wires are the release's, so its extraction still holds. The slice views are the ECO's, whose
# request pins now all end at input flops.
foreach corner {slow typical fast} {
  read_spef -corner $corner $top_build/$::env(HASH_SELECT_START)_[expr {$corner eq "typical" ? "slow" : $corner}].spef
}
source [file dirname [info script]]/top_scene.tcl
read_sdc_with_wires
puts "Released top on the ECO slice"
puts "Worst setup slack at slow: [worst_slack max slow] ps"
foreach corner {slow typical fast} {
  puts "Worst hold slack at $corner: [worst_slack min $corner] ps"
}

# NEWLY TIMED SLICE PINS
# The request pins that release 1.0 left without a flop have timing arcs only in the ECO's view.
set request_pins [get_pins -of_objects [get_cells u_slice*] -filter "direction == input && name =~ req_data*"]
foreach delay {max min} scenes {slow {slow typical fast}} {
  foreach scene $scenes {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $request_pins] 0]
    puts [format "Request pins, %s at %s: worst slack %.1f ps at %s" $delay $scene [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -scenes slow -to $request_pins -group_path_count 10 -format end \
  > $top_build/hash_select_request_setup.rpt
foreach scene {slow typical fast} {
  report_checks -path_delay min -scenes $scene -to $request_pins -group_path_count 10 -format end \
    > $top_build/hash_select_request_hold_$scene.rpt
}

# TIMING ECO
# Sizes and buffers only, on every endpoint under the release's margins: setup at zero, hold at the
# 2 ps that the release's final stage kept. The spine's cells stay locked while new and resized cells
# are legalized, and only their nets are routed again. Fill is taken out first and placed again after.
set hold_margin 2
set setup_slack [worst_slack max slow]
set hold_slack [tcl::mathfunc::min {*}[lmap corner {slow typical fast} {worst_slack min $corner}]]
if {$setup_slack >= 0 && $hold_slack >= $hold_margin} {
  puts "No timing ECO needed"
  write_db $top_build/5_3_eco.odb
  exit 0
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_hold $hold_margin
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Timing ECO: [dict size $touched] nets routed again"
global_route -end_incremental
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
detailed_route_with_retries $top_build/5_3_hash_select_unrouted.odb $finish \
  -output_drc $top_build/5_3_hash_select_drc.rpt -droute_end_iter 64 -verbose 1
