# DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(SLICE_ABSTRACT)/lpm_slice.lef
source [file dirname [info script]]/top_load.tcl
read_verilog $::env(TOP_BUILD)/1_synth.v
link_design lpm_top
read_sdc $::env(TOP_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# SCAN FLOPS
# Every plain flop becomes its SDFH twin under the same name, with SE on scan_en. The reset
# synchronizers' first stages (DFFASRHQN) have no twin and stay out of the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

# SIZES
set site_width 0.054
set row_height 0.270
set slice_master [[ord::get_db] findMaster lpm_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# The two slices of a side are split by the widest whole number of rows that stays within 10 um.
set channel [expr {floor(10.0 / $row_height) * $row_height}]

# Pins of an edge alternate between two layers at two tracks a pin.
proc pins_per_um {layers} {
  set density 0.0
  foreach layer $layers {
    set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set density [expr {$density + 1.0 / (2 * $pitch)}]
  }
  return $density
}

# Each horizontal edge carries the request and result pins of two pipelines on M5 and M7.
set pipe_pins [llength [get_ports {req0_* res0_*}]]
set pipe_span [expr {$pipe_pins / [pins_per_um {M5 M7}]}]

# The spine holds both pipelines' pins, a gap for clk, and the 2 um row halo beside each slice.
set clock_gap 1.0
set slice_halo 2.0
set spine_width [expr {2 * $pipe_span + $clock_gap + 2 * $slice_halo}]

# OUTLINE
# A speed grade keeps the outline, slice places and pins of an earlier release.
if {[info exists ::env(FOOTPRINT)]} {
  source [file dirname [info script]]/footprint.tcl
  footprint_floorplan asap7sc7p5t
  lassign [footprint_microns $::footprint_die] - - die_width die_height
  set margin [lindex [footprint_microns $::footprint_core] 0]
} else {
  # The core stands four rows in from the die, so that the outer rails and their vias lie inside it.
  set margin [expr {4 * $row_height}]
  set core_width [expr {ceil((2 * $slice_width + $spine_width) / $site_width) * $site_width}]
  set core_height [expr {ceil((2 * $slice_height + $channel) / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set aspect [expr {$die_width / $die_height}]
  puts [format "Outline %.3f x %.3f um, aspect %.3f, spine %.2f um, channel %.2f um" \
    $die_width $die_height $aspect [expr {$core_width - 2 * $slice_width}] $channel]
  if {$aspect < 1.0 || $aspect > 1.5} {
    error "aspect ratio $aspect is outside 1:1 to 1.5:1"
  }
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site asap7sc7p5t
}
source $platform/openRoad/make_tracks.tcl

# SLICES
# The east pair is the west pair mirrored about the vertical centre line.
# Each slice is flush with the core edges at its corner.
set east_x [expr {$die_width - $margin - $slice_width}]
set north_y [expr {$margin + $slice_height + $channel}]
set slice_places [list \
  u_slice0 [list $margin $margin] R0 \
  u_slice1 [list $east_x $margin] MY \
  u_slice2 [list $margin $north_y] MX \
  u_slice3 [list $east_x $north_y] R180]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_slice"} {
    lappend slices [$inst getName]
  }
}
set planned {}
foreach {name location orient} $slice_places {
  lappend planned $name
}
if {[lsort $slices] ne [lsort $planned]} {
  error "slice instances are '$slices'"
}
if {[info exists ::env(FOOTPRINT)]} {
  footprint_macros
} else {
  foreach {name location orient} $slice_places {
    place_macro -macro_name $name -location $location -orientation $orient
  }

  # place_macro puts the pins on their tracks, which can widen the channel, so the north pair steps down a track.
  set step [um [[$tech findLayer M6] getPitch]]
  while {[um [expr {[[[$block findInst u_slice2] getBBox] yMin] - [[[$block findInst u_slice0] getBBox] yMax]}]] > 10.0} {
    set north_y [expr {[um [[[$block findInst u_slice2] getBBox] yMin]] - $step}]
    [$block findInst u_slice2] setPlacementStatus NONE
    [$block findInst u_slice3] setPlacementStatus NONE
    place_macro -macro_name u_slice2 -location [list $margin $north_y] -orientation MX
    place_macro -macro_name u_slice3 -location [list $east_x $north_y] -orientation R180
  }
  foreach name $planned {
    [$block findInst $name] setPlacementStatus LOCKED
  }
}

# Snapping to tracks may move a copy, so the mirror is checked on the placed boxes.
set centre2 [$block getDieArea]
set centre2 [expr {[$centre2 xMin] + [$centre2 xMax]}]
foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  set offset [expr {[$west_box xMin] + [$east_box xMax] - $centre2}]
  if {$offset != 0 || [$west_box yMin] != [$east_box yMin]} {
    error "$east is not the mirror of $west (x off by [um $offset] um)"
  }
}

# ROWS AND TAPS
# Sign-off counts as well taps only the tap masters that this database places, and the slice rows hold
# the LVT tap. The spine places the same master, so the taps inside the slices are seen and their wells tied.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# PINS
# Slots run along an edge on two layers at two tracks each, in order of position.
proc pin_slots {layers from count direction} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set slots {}
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set taken 0
    foreach track $tracks {
      if {$track < [ord::microns_to_dbu $from]} {
        continue
      }
      if {$taken % 2 == 0} {
        lappend slots [list $track $layer]
      }
      incr taken
      if {$taken >= 2 * $count} {
        break
      }
    }
  }
  return [lrange [lsort -integer -index 0 $slots] 0 [expr {$count - 1}]]
}

# Pins go on the die edge in the order given, from the lower coordinate up.
proc place_pin_row {ports edge slots} {
  set tech [ord::get_db_tech]
  set die [[ord::get_db_block] getDieArea]
  foreach port $ports slot $slots {
    lassign $slot track layer
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    set at [ord::dbu_to_microns $track]
    switch $edge {
      south { set location [list $at 0] ; set size [list $width 0.4] }
      north { set location [list $at [ord::dbu_to_microns [$die yMax]]] ; set size [list $width 0.4] }
      west { set location [list 0 $at] ; set size [list 0.4 $width] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $at] ; set size [list 0.4 $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

if {[info exists ::env(FOOTPRINT)]} {
  footprint_pins
} else {
  # Pipelines 0 and 1 on the south edge and 2 and 3 on the north. The east pipeline of a pair mirrors the west one.
  foreach {edge west_pipe east_pipe} {south 0 1 north 2 3} {
    set west_ports [port_names [list req${west_pipe}_valid req${west_pipe}_data* res${west_pipe}_valid res${west_pipe}_data*]]
    set east_ports [port_names [list req${east_pipe}_valid req${east_pipe}_data* res${east_pipe}_valid res${east_pipe}_data*]]
    set west_slots [pin_slots {M5 M7} [expr {$centre_x - $clock_gap / 2 - $pipe_span}] $pipe_pins x]
    set east_slots [pin_slots {M5 M7} [expr {$centre_x + $clock_gap / 2}] $pipe_pins x]
    place_pin_row $west_ports $edge $west_slots
    place_pin_row [lreverse $east_ports] $edge $east_slots
  }

  # The clock enters at the centre of the south edge.
  set m7_pitch [um [[$tech findLayer M7] getPitch]]
  place_pin_row clk south [pin_slots M7 [expr {$centre_x - $m7_pitch}] 1 x]

  # Ring pins face the west channel, reset and test pins the east channel.
  set channel_mid [expr {$margin + $slice_height + $channel / 2}]
  foreach {edge patterns} {
    west {ring_clk ring_rst_n ring_in_valid ring_in_first ring_in_data* ring_out_valid ring_out_first ring_out_data*}
    east {rst_n test_mode scan_en scan_in* scan_out*}
  } {
    set ports [port_names $patterns]
    set span [expr {[llength $ports] / [pins_per_um {M4 M6}]}]
    place_pin_row $ports $edge [pin_slots {M4 M6} [expr {$channel_mid - $span / 2}] [llength $ports] y]
  }
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports have no pin"
}

# ROOT TAP GATES
# Each slice clock comes from one gate, and the four gates sit around the die centre, each towards its slice.
foreach {name dx dy} {u_slice0 -1 -1 u_slice1 1 -1 u_slice2 -1 1 u_slice3 1 1} {
  set net [[[$block findInst $name] findITerm clk] getNet]
  set gate {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock of $name is not driven by a clock gate"
  }
  set gate_width [um [[$gate getMaster] getWidth]]
  set x [expr {round(($centre_x + ($dx < 0 ? -$gate_width - 0.5 : 0.5)) / $site_width) * $site_width}]
  set y [expr {(floor($centre_y / $row_height) + ($dy < 0 ? -1 : 1)) * $row_height}]
  set orient R0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::microns_to_dbu $y] == [$box yMin] && [ord::microns_to_dbu $x] >= [$box xMin] && [ord::microns_to_dbu $x] < [$box xMax]} {
      set orient [$row getOrient]
    }
  }
  place_inst -name [$gate getName] -location [list $x $y] -orientation $orient -status FIRM
  puts "Tap gate [$gate getName] for $name at $x $y"
}

# POWER GRID
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps feed the spine cells, as inside a slice. M7 to M9 cover the whole die, and at a
# 10.8 um pitch every 16 um bump pad lies over at least one M9 strap of its net.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches keep the vias above M6 within the deck's spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The slices bring their own grid up to M6 pins, reached from the M7 straps.
define_pdn_grid -name slices -macro -cells lpm_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net grid is not in one piece"
  }
}

# REPORT AND SAVE
report_design_area
write_db $::env(TOP_BUILD)/2_floorplan.odb
