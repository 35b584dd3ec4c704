# DESIGN
read_db $::env(TOP_BUILD)/2_floorplan.odb
source [file dirname [info script]]/top_load.tcl
read_sdc $::env(TOP_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
source $::env(PLATFORM_DIR)/setRC.tcl

# Each mode holds scan_en and test_mode by case analysis, but their nets still need buffers, so the flow
# frees them. They change only between shift and capture, so they get the 10 ns shift cycle.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set_input_delay 0 -clock clk $test_controls
set_multicycle_path 10 -setup -from $test_controls
set_multicycle_path 9 -hold -from $test_controls
set_routing_layers -signal M2-M7 -clock M4-M7

# SCAN PIPELINE REGISTERS
# Where the RTL has a register at each end of every top-level chain, the registers stand in a group
# beside the east pins, in the channel between the east slices. Each pin hop is then short, and the
# wires to the slices and along the spine chains are register paths of a whole cycle.
set block [ord::get_db_block]
set pipeline {}
# Synthesis names each tail register after the scan_out port that it drives.
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in_q|out_q|out)\\?\[([0-9]+)\\?\]\$} [$inst getName] -> register chain]} {
    dict set pipeline [expr {$register eq "in_q" ? "in" : "out"}] $chain $inst
  }
}
if {[dict size $pipeline]} {
  foreach side {in out} {
    if {[llength [dict keys [dict get $pipeline $side]]] != 20} {
      error "scan_${side}_q has [llength [dict keys [dict get $pipeline $side]]] registers, not 20"
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set channel_south [[[$block findInst u_slice1] getBBox] yMax]
  set channel_north [[[$block findInst u_slice3] getBBox] yMin]
  set region [odb::dbRegion_create $block scan_pipeline]
  odb::dbBox_create $region [expr {[$core xMax] - 12 * $dbu}] [expr {$channel_south + 2 * $dbu}] \
    [$core xMax] [expr {$channel_north - 2 * $dbu}]
  set group [odb::dbGroup_create $region scan_pipeline]
  dict for {side registers} $pipeline {
    dict for {chain inst} $registers {
      $group addInst $inst
    }
  }
}

# GLOBAL PLACEMENT
# The spine is sparse, so the target density only keeps each pipeline's registers from spreading along the column.
# Timing-driven mode stops in its buffering pass (RSZ-2008) on this floorplan, and the spine is made of
# register-to-register hops with a wide margin, so placement is by wire length alone.
global_placement -density 0.45 -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chains 16 to 18 take the spine flops on clk in three bands from south to north, and chain 19 those
# on ring_clk. A chain leaves its pins on the east channel, runs away from them through the west half
# of its band and comes back through the east half, so both of its ends stay near the pins.
# The input registers are clocked ahead of the rest, so a hop from one of them into any other register
# needs hold buffers. Each half of a chain takes its input registers at the far end of the U, where the
# request pins are, so that a chain leaves them only once.
set block [ord::get_db_block]
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [clock_source [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  error "clock net [$net getName] has no source"
}

# An input register takes D straight from a request pin.
proc input_register {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc u_order {flops centre_x pin_y} {
  set outward {}
  set inward {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($y - $pin_y)}]
    set input [input_register $inst]
    if {$x < $centre_x} {
      lappend outward [list $input $distance $x $inst]
    } else {
      lappend inward [list [expr {!$input}] $distance $x $inst]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $outward]]] {
    lappend order [lindex $item 3]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $inward]]] {
    lappend order [lindex $item 3]
  }
  return $order
}

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set pin_y [[[lindex [[$block findBTerm {scan_in[16]}] getBPins] 0] getBBox] yMin]
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] [list $y $inst]
  }
}

set chains {}
set core_flops [lmap item [lsort -integer -index 0 [dict get $domains clk]] { lindex $item 1 }]
set length [expr {([llength $core_flops] + 2) / 3}]
foreach chain {16 17 18} {
  set first [expr {($chain - 16) * $length}]
  set band [lrange $core_flops $first [expr {$first + $length - 1}]]
  dict set chains $chain [u_order $band $centre_x $pin_y]
}
dict set chains 19 [u_order [lmap item [dict get $domains ring_clk] { lindex $item 1 }] $centre_x $pin_y]

# A synchronizer's first stage may feed only its second stage, so the second follows it in the chain.
set chain_of {}
dict for {chain flops} $chains {
  foreach inst $flops {
    dict set chain_of [$inst getName] $chain
  }
}
foreach name [dict keys $chain_of] {
  if {![string match *.first_stage* $name]} {
    continue
  }
  regsub {first_stage.*$} $name level_out* pattern
  set second_name [lsearch -inline -glob [dict keys $chain_of] $pattern]
  set second [$block findInst $second_name]
  set from [dict get $chain_of $second_name]
  dict set chains $from [lsearch -all -inline -not -exact [dict get $chains $from] $second]
  set to [dict get $chain_of $name]
  set flops [dict get $chains $to]
  dict set chains $to [linsert $flops [expr {[lsearch -exact $flops [$block findInst $name]] + 1}] $second]
  dict set chain_of $second_name $to
}

# With pipeline registers, each spine chain runs from the head register's true output, the net into
# its tail register's D, to the tail register's SI, so that head and tail invert in no chain. The
# registers of the slice chains shift what they capture.
if {[dict size $pipeline]} {
  dict for {chain flops} $chains {
    set previous [[[dict get $pipeline out $chain] findITerm D] getNet]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    [[dict get $pipeline out $chain] findITerm SI] connect $previous
    puts "Scan chain $chain: [expr {[llength $flops] + 2}] flops with its pipeline registers"
  }
  dict for {chain inst} [dict get $pipeline in] {
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
  }
  dict for {chain inst} [dict get $pipeline out] {
    if {$chain < 16} {
      [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    }
  }
  set chains {}
}
dict for {chain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "Scan chain $chain: [llength $flops] flops"
}

# CONSTRAINT CHECK
# Every endpoint must be timed and every register clocked. The raw resets have a bound in place of an
# input delay, so that test is left to sign-off.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "the constraints leave part of the design untimed"
}

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
# Cells are not mirrored for wire length. optimize_mirroring takes nets of equal length in the order of
# their heap addresses, so two runs of this stage flipped different cells (5980 to 5987 of them) and the
# clock tree built on the placement then differed.
detailed_placement
check_placement -verbose

# TIMING AT SS
# The test controls return to their functional values for the report, which leaves no path from them.
set_case_analysis 0 $test_controls
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $::env(TOP_BUILD)/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(TOP_BUILD)/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TOP_BUILD)/3_place_electrical.rpt

# SLICE BOUNDARY
# Stage B into the slices, writes, and the slices' results and wr_done into stage C.
set boundary $::env(TOP_BUILD)/3_place_slice_boundary.rpt
report_checks -path_delay max -to [get_pins {u_slice*/req_*}] -format end -group_path_count 5 > $boundary
report_checks -path_delay max -to [get_pins {u_slice*/wr_*}] -format end -group_path_count 5 >> $boundary
report_checks -path_delay max -through [get_pins {u_slice*/res_*}] -format end -group_path_count 5 >> $boundary
report_checks -path_delay max -through [get_pins {u_slice*/wr_done}] -format end -group_path_count 5 >> $boundary
report_checks -path_delay max -to [get_pins {u_slice*/req_*}] -format full_clock_expanded -digits 1 >> $boundary
report_checks -path_delay max -through [get_pins {u_slice*/res_*}] -format full_clock_expanded -digits 1 >> $boundary
write_db $::env(TOP_BUILD)/3_place.odb
