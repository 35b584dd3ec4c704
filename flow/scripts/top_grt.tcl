source [file dirname [info script]]/top_setup.tcl
set ::clock_tree_built 1
load_top 4_cts.odb {slow fast}
free_test_controls
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LAYERS
# Signals use M2 to M7 and the tree M4 to M7. M7 runs vertically only, as its preferred direction, so
# over the slices it only crosses them. M8 and M9 are left to the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $top_build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Global route, before repair"
puts "Worst setup slack at slow: [worst_slack max slow] ps"
puts "Worst hold slack at fast: [worst_slack min fast] ps"

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 70
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold 5
detailed_placement
global_route -end_incremental -congestion_report_file $top_build/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
source [file dirname [info script]]/top_clock.tcl
report_clock_taps $top_build/5_1_grt_clock.rpt
hold_test_controls
report_stage 5_1_grt
free_test_controls

# FILL
# Rows are filled ahead of detailed routing, so the router sees the fill cells.
set fill_cells {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $top_build/5_1_grt.odb

