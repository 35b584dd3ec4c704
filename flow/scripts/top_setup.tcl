set platform $::env(PLATFORM_DIR)
set top_build $::env(TOP_BUILD)
set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# LIBRARIES
# Every corner gets the spine's two flavours, the clock tree's LVT included, and the slice view of the same corner.
proc read_top_libraries {corners} {
  source $::platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
      }
    }
    read_liberty -corner $corner $::env(SLICE_ABSTRACT)/lpm_slice_$corner.lib
  }
}

# DESIGN
proc load_top {odb corners} {
  read_top_libraries $corners
  read_db $::top_build/$odb
  read_sdc $::env(TOP_SDC)
  set_dont_use $::top_dont_use
  source $::platform/setRC.tcl
}

# Each mode holds scan_en and test_mode by case analysis, but their nets still need buffers and the shift
# paths need hold repair, so the flow frees them. They change only between shift and capture with the
# clocks stopped, so they get the 10 ns shift cycle and no hold check of their own.
proc free_test_controls {} {
  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  set_input_delay 0 -clock clk $test_controls
  set_multicycle_path 10 -setup -from $test_controls
  set_false_path -hold -from $test_controls
}

# HOLD REPAIR
# Hold repair may use the delay cells HB1xp67 to HB4xp67. The resizer mends every miss with the one of best
# delay per area, HB4xp67, and the request inputs, the most common miss, need 20 to 30 ps at FF, which one
# HB4xp67 covers.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40
  set_dont_use $::top_dont_use
}

# The reports restore the functional values, which leaves no path from the test controls.
proc hold_test_controls {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# TIMING REPORTS
proc worst_slack {delay scene} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene] {
    lappend slacks [get_property $path slack]
  }
  if {$slacks eq ""} {
    return "none"
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# Setup at the slow corner and hold at both, each with its worst endpoints.
proc report_stage {stage} {
  set prefix $::top_build/$stage
  report_design_area
  puts "Worst setup slack at slow: [worst_slack max slow] ps"
  puts "Worst hold slack at slow: [worst_slack min slow] ps"
  puts "Worst hold slack at fast: [worst_slack min fast] ps"
  report_tns -max
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end > ${prefix}_setup.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 >> ${prefix}_setup.rpt
  foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 20 -format end > ${prefix}_hold_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
      >> ${prefix}_hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
  report_cell_share
}

# Hold buffers and cells by flavour, as shares of the standard cell area (slices, fill and taps aside).
proc report_cell_share {} {
  set total 0.0
  set hold 0.0
  set hold_count 0
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set total [expr {$total + $area}]
    dict incr flavours [lindex [split $name _] end]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr hold_count
    }
  }
  puts [format "Standard cells %.1f um2, hold buffers %d with %.1f um2 (%.1f%%), cells by flavour %s" \
    $total $hold_count $hold [expr {100 * $hold / $total}] $flavours]
}
