# SLICE INSERTION
# The slice view gives the slice's own insertion as the clock tree path of its clk pin.
proc slice_insertion {} {
  set file [open $::env(SLICE_ABSTRACT)/lpm_slice_slow.lib]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      error "the slice view has no $kind clock tree path"
    }
    lappend values $value
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A slice stands for its registers by the middle of its own insertion.
proc slice_arrival {slice} {
  lassign [slice_insertion] low high
  return [expr {[get_property [get_pins u_slice$slice/clk] arrival_max_rise] + ($low + $high) / 2}]
}

proc slice_mean {} {
  return [mean [lmap slice {0 1 2 3} {slice_arrival $slice}]]
}

# SPINE GROUPS
# Each clk register of the spine belongs to the feed buffer of the clock gate above it, or to
# clock_registers if it has none. The group is named by the pin where its delay goes in.
proc clock_entry {iterm} {
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_feed* [$inst getName]] || [$inst getName] eq "clock_registers"} {
      return [$inst getName]/A
    }
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

proc spine_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $master]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set pin [get_pins [$inst getName]/CLK]
    if {[get_property [get_property $pin clocks] full_name] ne "clk"} {
      continue
    }
    set entry [clock_entry $iterm]
    if {$entry eq ""} {
      error "[$inst getName] has no clock entry"
    }
    dict lappend groups $entry [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc group_mean_max {groups} {
  set latest 0.0
  dict for {entry arrivals} $groups {
    set latest [expr {max($latest, [mean $arrivals])}]
  }
  return $latest
}

# TAP REPORT
# Insertion from the clk pin at the slow corner, for each slice and each spine group, with the skew
# across all of them and the setup slack of each tap gate's enable.
proc report_clock_taps {file_name} {
  set out [open $file_name w]
  lassign [slice_insertion] low high
  puts $out [format "Slice own insertion (view): %.1f to %.1f ps" $low $high]
  puts $out ""
  puts $out [format "%-32s %8s %8s %8s %6s" tap min mean max count]
  set all {}
  foreach slice {0 1 2 3} {
    set pin_arrival [get_property [get_pins u_slice$slice/clk] arrival_max_rise]
    set first [expr {$pin_arrival + $low}]
    set last [expr {$pin_arrival + $high}]
    lappend all $first $last
    puts $out [format "%-32s %8.1f %8.1f %8.1f %6s" "u_slice$slice (pin [format %.1f $pin_arrival])" \
      $first [expr {($first + $last) / 2}] $last view]
  }
  dict for {entry arrivals} [spine_groups] {
    lappend all {*}$arrivals
    puts $out [format "%-32s %8.1f %8.1f %8.1f %6d" $entry [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  puts $out ""
  puts $out [format "Insertion %.1f to %.1f ps, skew %.1f ps" $earliest $latest [expr {$latest - $earliest}]]
  set ring {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_property $clocks full_name] eq "ring_clk" &&
        ![string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
      lappend ring [get_property $pin arrival_max_rise]
    }
  }
  puts $out [format "Ring clock: %d registers, insertion %.1f to %.1f ps" [llength $ring] \
    [tcl::mathfunc::min {*}$ring] [tcl::mathfunc::max {*}$ring]]
  puts $out ""
  foreach slice {0 1 2 3} {
    set path [find_timing_paths -path_delay max -to [get_pins u_gate$slice.u_cell/ENA]]
    puts $out [format "Tap gate %d enable setup slack %.1f ps" $slice [get_property $path slack]]
  }
  close $out
  puts [format "Clock insertion %.1f to %.1f ps, skew %.1f ps" $earliest $latest [expr {$latest - $earliest}]]
}
