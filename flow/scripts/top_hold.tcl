source [file dirname [info script]]/top_setup.tcl
set ::clock_tree_built 1
set stage $::env(TOP_STAGE_OUT)
load_top $stage.odb {slow typical fast}
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner $top_build/${stage}_[expr {$corner eq "typical" ? "slow" : $corner}].spef
}

# SLEW BY FLAVOUR
# An RVT buffer whose output slew comes within 10 ps of the 320 ps limit takes its LVT twin, which has
# the same footprint and drives harder.
set block [ord::get_db_block]
set faster {}
foreach inst [$block getInsts] {
  if {![regexp {^((BUF|HB).*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  if {[get_property [get_pins [$inst getName]/Y] slew_max] > 310.0} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
    lappend faster [$inst getName]
  }
}
puts "Buffers swapped to LVT for slew: [llength $faster] $faster"

# HOLD BY FLAVOUR
# A hold miss left after routing is mended without new wires. The RVT clock gate above the capturing
# register takes its LVT twin, of the same footprint, which clocks that group a few ps earlier. The
# database, DEF and netlist are then written again, and the extracted wires still hold. This runs in a
# session of its own, since extraction drops the router's patches from the database in memory.
# The clock cells above the ports' reference registers are left as they are.
source [file dirname [info script]]/top_scene.tcl

# The clock cells above a register, from the one that drives its clock pin up to the clk pin.
proc clock_cells_above {register} {
  set cells {}
  set iterm [$register findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $cells [$driver getName]] >= 0} {
      break
    }
    lappend cells [$driver getName]
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $cells
}

# The clock cells above the reference registers: this session's and sign-off's at each corner. A swap
# among them moves every port's timing at once, and in the fifth pass a gate swapped for one path's hold
# moved sign-off's reference 1.6 ps earlier and left the request pins short.
proc reference_clock_cells {offsets} {
  set registers [list [get_full_name [reference_register clk]]]
  dict for {scene entry} $offsets {
    lappend registers [lindex $entry 1]
  }
  set cells {}
  foreach name [lsort -unique $registers] {
    lappend cells {*}[clock_cells_above [[sta::sta_to_db_pin [get_pins $name]] getInst]]
  }
  return [lsort -unique $cells]
}

set protected [reference_clock_cells [read_sdc_with_wires]]
puts "Clock cells above the reference registers, left as they are: [llength $protected]"

# In the fifth pass sign-off read 2.9 ps less hold than this stage on a path from a request pin (-0.06
# against +2.8 ps). This stage had chosen its reference register before reading the wires, and then took
# the leaf buffer above that very register to RVT, which moved every request pin's reference later here
# and nowhere else; a margin of 6 ps had also taken the gate above sign-off's reference to LVT. Every path
# within 3 ps of a hold miss at any corner is mended here.
set hold_margin 3.0
proc worst_hold {} {
  set worst {}
  foreach scene {slow typical fast} {
    lappend worst [worst_slack min $scene]
  }
  return [tcl::mathfunc::min {*}$worst]
}
proc clock_gate_above {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
  return ""
}
# The candidates of a round are gathered before any swap, since a swap retimes the design and leaves the
# paths already found stale.
proc hold_paths_cells {kind} {
  set found {}
  foreach scene {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -slack_max $::hold_margin] {
      if {$kind eq "gate"} {
        set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$endpoint ne "NULL"} {
          set gate [clock_gate_above [$endpoint getInst]]
          if {$gate ne "" && $gate ni $found} {
            lappend found $gate
          }
        }
        continue
      }
      foreach point [get_property $path points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin ne "NULL" && [$pin isOutputSignal] && [$pin getInst] ni $found} {
          lappend found [$pin getInst]
        }
      }
    }
  }
  return $found
}

set swapped {}
for {set round 0} {$round < 3} {incr round} {
  set found 0
  foreach gate [hold_paths_cells gate] {
    if {![regexp {^(ICG.*_ASAP7_75t_)R$} [[$gate getMaster] getName] -> stem]
        || [lsearch -exact $protected [$gate getName]] >= 0} {
      continue
    }
    # The gate also launches its group earlier, so a swap stays only if the worst hold does not fall
    # and setup at SS keeps 5 ps.
    set hold_before [worst_hold]
    set slow_master [$gate getMaster]
    $gate swapMaster [[ord::get_db] findMaster ${stem}L]
    if {[worst_hold] < $hold_before || [worst_slack max slow] < 5.0} {
      $gate swapMaster $slow_master
      continue
    }
    lappend swapped [$gate getName]
    incr found
  }
  if {!$found} {
    break
  }
}
puts "Clock gates swapped to LVT for hold: [llength $swapped] $swapped"

# What is left is mended on the data path: its LVT cells take their RVT twins, which are slower. These
# paths run from a slice's outputs into stage C and have most of the cycle to spare for setup.
set slower {}
for {set round 0} {$round < 3} {incr round} {
  set found 0
  foreach inst [hold_paths_cells data] {
    if {![regexp {^((BUF|HB|INV|AND|OR|AO|OA|NAND|NOR).*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} {
      continue
    }
    # A swap that would cost setup at SS its last 5 ps is taken back.
    set fast_master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster ${stem}R]
    if {[worst_slack max slow] < 5.0} {
      $inst swapMaster $fast_master
      continue
    }
    lappend slower [$inst getName]
    incr found
  }
  if {!$found} {
    break
  }
}
puts "Data path cells swapped to RVT for hold: [llength $slower]"

# What is left has neither a clock gate nor a data path cell to swap: in the fourth pass, a scan hop in
# u_port1 from one register's output straight to the next one's scan input missed by 1.0 ps at FF, and in
# the sixth pass eight hops from u_port0's result registers to its request registers missed by up to
# 5.7 ps. An LVT buffer on the launching register's clock path, below the point that it shares with the
# capturing register's, takes its RVT twin, which launches its registers a few ps later. The buffers are
# tried from the register up. A swap stays only if the worst hold slack over the three corners rises and
# setup at SS keeps 5 ps; else the buffer takes its LVT master back.
set later {}
for {set round 0} {$round < 10} {incr round} {
  set found 0
  # The pairs are gathered before any swap, since a swap leaves the paths found stale.
  set pairs {}
  foreach scene {fast typical slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 20 -slack_max $hold_margin] {
      set start [sta::sta_to_db_pin [get_property $path startpoint]]
      set end [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$start ne "NULL" && $end ne "NULL"} {
        lappend pairs [list $start $end]
      }
    }
  }
  foreach pair $pairs {
    lassign $pair start end
    set shared [clock_cells_above [$end getInst]]
    foreach name [clock_cells_above [$start getInst]] {
      if {[lsearch -exact $shared $name] >= 0} {
        break
      }
      set buffer [$block findInst $name]
      if {[lsearch -exact $protected $name] >= 0 || [lsearch -exact $later $name] >= 0
          || ![regexp {^(BUF.*_ASAP7_75t_)L$} [[$buffer getMaster] getName] -> stem]} {
        continue
      }
      set hold_before [worst_hold]
      set fast_master [$buffer getMaster]
      $buffer swapMaster [[ord::get_db] findMaster ${stem}R]
      set hold_after [worst_hold]
      set setup_after [worst_slack max slow]
      if {$hold_after > $hold_before && $setup_after >= 5.0} {
        lappend later $name
        incr found
        puts "Clock buffer $name to RVT: worst hold $hold_before to $hold_after ps, setup at SS $setup_after ps"
        break
      }
      $buffer swapMaster $fast_master
    }
  }
  if {!$found} {
    break
  }
}
puts "Clock buffers swapped to RVT for hold: [llength $later] $later"

# The grade's top kept hold misses under 1 ps at FF on hops between groups of u_port0 and u_port2 whose
# launching buffer the rounds above turned down, because another endpoint held the worst slack. Here a
# swap stays if its pair's endpoint gains hold at every corner while the worst hold does not fall and
# setup at SS keeps 5 ps.
proc endpoint_hold {pin} {
  set slack {}
  foreach scene {fast typical slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -to $pin] {
      lappend slack [get_property $path slack]
    }
  }
  return [expr {[llength $slack] ? [tcl::mathfunc::min {*}$slack] : 1e9}]
}
if {[info exists ::env(TOP_HOLD_BY_ENDPOINT)] && $::env(TOP_HOLD_BY_ENDPOINT)} {
  for {set round 0} {$round < 10} {incr round} {
    set found 0
    set pairs {}
    foreach scene {fast typical slow} {
      foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 20 -slack_max $hold_margin] {
        set start [sta::sta_to_db_pin [get_property $path startpoint]]
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$start ne "NULL" && $end ne "NULL"} {
          lappend pairs [list $start $end [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    foreach pair $pairs {
      lassign $pair start end end_name
      set shared [clock_cells_above [$end getInst]]
      foreach name [clock_cells_above [$start getInst]] {
        if {[lsearch -exact $shared $name] >= 0} {
          break
        }
        set buffer [$block findInst $name]
        if {[lsearch -exact $protected $name] >= 0 || [lsearch -exact $later $name] >= 0
            || ![regexp {^(BUF.*_ASAP7_75t_)L$} [[$buffer getMaster] getName] -> stem]} {
          continue
        }
        set hold_before [worst_hold]
        set end_before [endpoint_hold $end_name]
        set fast_master [$buffer getMaster]
        $buffer swapMaster [[ord::get_db] findMaster ${stem}R]
        set hold_after [worst_hold]
        set end_after [endpoint_hold $end_name]
        set setup_after [worst_slack max slow]
        if {$end_after > $end_before && $hold_after >= $hold_before && $setup_after >= 5.0} {
          lappend later $name
          incr found
          puts "Clock buffer $name to RVT for $end_name: $end_before to $end_after ps, worst hold $hold_after ps"
          break
        }
        $buffer swapMaster $fast_master
      }
    }
    if {!$found} {
      break
    }
  }
  puts "Clock buffers swapped to RVT for single endpoints: [llength $later] in all"
}

if {[llength $swapped] || [llength $faster] || [llength $slower] || [llength $later]} {
  write_db $top_build/$stage.odb
  write_def $top_build/$stage.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $top_build/$stage.v
}

foreach corner {slow typical fast} {
  puts "Worst hold slack at $corner: [worst_slack min $corner] ps"
}
puts "Worst setup slack at slow: [worst_slack max slow] ps"
