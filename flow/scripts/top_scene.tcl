# CLOCK ARRIVALS CORNER BY CORNER
# The flow's late sessions load three corners at once, where a pin's arrival properties give the worst
# over the corners. Sign-off and flat timing time one corner a session and count a register's clock from
# the middle of its early and late arrival at that corner. These procedures give the same figures in a
# session of several corners.

# Middle of the early and late rising arrival of clk at a pin, at one corner, in ps.
proc scene_clock_arrival {pin scene {clock clk}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      # A tag reads: index, scene, min or max, clock, edge, then (clock prop) for a clock arrival.
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> tag_scene tag_clock]
          && $tag_scene eq $scene && $tag_clock eq $clock} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated $clock arrival at [get_full_name $pin] at $scene"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# The slice's mean flop arrival from its clk pin at one corner and pin slew, from the table that the
# slice's views stage measured, by linear steps between its slews.
proc slice_flop_mean {scene slew} {
  set file_name $::env(SLICE_ABSTRACT)/lpm_slice_clock_$scene.txt
  set file [open $file_name]
  set rows {}
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+) \d+ ([0-9.]+)$} $line -> row_slew row_mean]} {
      close $file
      error "$file_name: unparsed line '$line'"
    }
    lappend rows [list $row_slew $row_mean]
  }
  close $file
  if {[llength $rows] < 2 || $slew < [lindex $rows 0 0] || $slew > [lindex $rows end 0]} {
    error "$file_name: no rows around a pin slew of $slew ps"
  }
  foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    lassign $low slew0 mean0
    lassign $high slew1 mean1
    if {$slew <= $slew1} {
      return [expr {$mean0 + ($mean1 - $mean0) * ($slew - $slew0) / double($slew1 - $slew0)}]
    }
  }
}

proc scene_pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  return [$vertex slew_scenes_string rise [sta::find_scenes $scene] max 0 2]
}

# Mean arrival at each slice's flops at one corner: its clk pin's arrival and the slice's own mean.
proc scene_slice_means {scene} {
  sta::worst_slack_cmd max
  set means {}
  foreach slice {0 1 2 3} {
    set pin [get_pins u_slice$slice/clk]
    lappend means [expr {[scene_clock_arrival $pin $scene] + [slice_flop_mean $scene [scene_pin_slew $pin $scene]]}]
  }
  return $means
}

# Mean arrival at the spine's clk registers at one corner.
proc spine_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc scene_spine_mean {scene} {
  sta::worst_slack_cmd max
  set arrivals [lmap pin [spine_clock_pins] {scene_clock_arrival $pin $scene}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# PORT REFERENCES
# The SDC times each port from the register whose clock arrives nearest the mean. In a session of several
# corners that register is the one nearest at all of them, and sign-off, one corner a session, may take
# another at each corner. The offset at a corner is the arrival of sign-off's register there less that of
# the session's: a negative offset means that sign-off launches the inputs earlier, so their hold is
# tighter there than this session reads.
proc reference_offsets {clock scenes} {
  sta::worst_slack_cmd max
  set chosen [reference_register $clock]
  # The registers of the clock, macros aside, as the reference is taken among them.
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  set offsets {}
  foreach scene $scenes {
    set arrivals [lmap pin $pins {scene_clock_arrival $pin $scene $clock}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap pin $pins arrival $arrivals {
      list [expr {abs($arrival - $mean)}] [get_full_name $pin] $arrival
    }]]]
    lassign [lindex $ranked 0] off name arrival
    set own [scene_clock_arrival $chosen $scene $clock]
    dict set offsets $scene [list [expr {$arrival - $own}] $name]
    puts [format "%s at %s: sign-off's reference %s at %.1f ps, this session's %s at %.1f ps" $clock $scene \
      $name $arrival [get_full_name $chosen] $own]
  }
  return $offsets
}

# The register that the SDC's helper takes as a clock's port reference in this session, as it stands.
proc reference_register {clock} {
  set words [at_mean_arrival $clock]
  if {[lindex $words end-1] ne "-reference_pin"} {
    error "no reference register for $clock: $words"
  }
  return [lindex $words end]
}

# The SDC chooses its ports' reference register when it is read, and the flow reads it before the wires,
# while sign-off reads the extracted wires first. After the SPEF the SDC is read again, and the references
# of sign-off's sessions, one corner each, are reported beside the one chosen here.
proc read_sdc_with_wires {} {
  read_sdc $::env(TOP_SDC)
  free_test_controls
  set_propagated_clock [all_clocks]
  return [reference_offsets clk {slow typical fast}]
}
