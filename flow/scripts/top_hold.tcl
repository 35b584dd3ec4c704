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
free_test_controls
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
set swapped {}
for {set round 0} {$round < 3} {incr round} {
  set found 0
  foreach scene {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -slack_max 0] {
      set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$endpoint eq "NULL"} {
        continue
      }
      set gate [clock_gate_above [$endpoint getInst]]
      if {$gate eq "" || ![regexp {^(ICG.*_ASAP7_75t_)R$} [[$gate getMaster] getName] -> stem]} {
        continue
      }
      $gate swapMaster [[ord::get_db] findMaster ${stem}L]
      lappend swapped [$gate getName]
      incr found
    }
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
  foreach scene {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin eq "NULL" || ![$pin isOutputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {[regexp {^((BUF|HB|INV|AND|OR|AO|OA|NAND|NOR).*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} {
          $inst swapMaster [[ord::get_db] findMaster ${stem}R]
          lappend slower [$inst getName]
          incr found
        }
      }
    }
  }
  if {!$found} {
    break
  }
}
puts "Data path cells swapped to RVT for hold: [llength $slower]"

# What is left has neither a clock gate nor a data path cell to swap: in the fourth pass, a scan hop in
# u_port1 from one register's output straight to the next one's scan input missed by 1.0 ps at FF. The
# LVT buffer that drives the launching register's clock pin takes its RVT twin, which launches that
# leaf's registers a few ps later. A swap stays only if the worst hold slack over the three corners
# rises and setup at SS stays met; else the buffer takes its LVT master back.
proc worst_hold {} {
  set worst {}
  foreach scene {slow typical fast} {
    lappend worst [worst_slack min $scene]
  }
  return [tcl::mathfunc::min {*}$worst]
}
set later {}
for {set round 0} {$round < 3} {incr round} {
  set found 0
  foreach scene {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -slack_max 0] {
      set start [sta::sta_to_db_pin [get_property $path startpoint]]
      if {$start eq "NULL"} {
        continue
      }
      set clock_pin [[$start getInst] findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set leaf ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [$iterm getInst]
        }
      }
      if {$leaf eq "" || [lsearch -exact $later [$leaf getName]] >= 0
          || ![regexp {^(BUF.*_ASAP7_75t_)L$} [[$leaf getMaster] getName] -> stem]} {
        continue
      }
      set hold_before [worst_hold]
      set fast_master [$leaf getMaster]
      $leaf swapMaster [[ord::get_db] findMaster ${stem}R]
      set hold_after [worst_hold]
      set setup_after [worst_slack max slow]
      if {$hold_after > $hold_before && $setup_after >= 0} {
        lappend later [$leaf getName]
        incr found
        puts "Leaf [$leaf getName] to RVT: worst hold $hold_before to $hold_after ps, setup at SS $setup_after ps"
      } else {
        $leaf swapMaster $fast_master
        puts "Leaf [$leaf getName] kept: worst hold $hold_before to $hold_after ps, setup at SS $setup_after ps"
      }
      break
    }
  }
  if {!$found} {
    break
  }
}
puts "Leaf buffers swapped to RVT for hold: [llength $later] $later"

if {[llength $swapped] || [llength $faster] || [llength $slower] || [llength $later]} {
  write_db $top_build/$stage.odb
  write_def $top_build/$stage.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $top_build/$stage.v
}

foreach corner {slow typical fast} {
  puts "Worst hold slack at $corner: [worst_slack min $corner] ps"
}
puts "Worst setup slack at slow: [worst_slack max slow] ps"
