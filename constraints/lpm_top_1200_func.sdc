# CORE CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# TEST CONTROLS
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY DRIVERS AND LOADS
# Timing views are written with lpm_abstract set, so that no driver is counted into their arcs.
if {![info exists ::lpm_abstract] || !$::lpm_abstract} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# REQUEST AND RESULT PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set requests [get_ports {req*_valid req*_data[*]}]
set_input_delay {*}$core_outside -max 400 $requests
set_input_delay {*}$core_outside -min 0 $requests
set results [get_ports {res*_valid res*_data[*]}]
set_output_delay {*}$core_outside -max 450 $results
set_output_delay {*}$core_outside -min 0 $results

# RING PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -max 1800 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -max 1800 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# Chains 0 to 18 shift on clk and chain 19 on ring_clk. Held by scan_en, they keep the budgets of other ports.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 450 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 400 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 450 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[19]}]

# RAW RESETS
# Both reset pins are asynchronous and enter only their synchronizers, so the pin wire is bounded to one core cycle.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizer stages settle a release that lands near an edge, so the pins need no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# WRITE CROSSING
# The core reads the staging register only after the request has passed its synchronizer, and the node keeps the
# register still until core-busy falls. The bound keeps its wires well inside the two cycles of that synchronizer.
set staging [get_cells {u_node.staged_*}]
set_max_delay 833 -ignore_clock_latency -from $staging -to [get_clocks clk]
# The register is still for several cycles on either side of every core sample, so it needs no hold check.
set_false_path -hold -from $staging -to [get_clocks clk]

# The request level is bounded to one core cycle into the first stage of its synchronizer in the core.
set request_sync [get_pins {u_crossing.u_request_sync.first_stage*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_node.request*}] -to $request_sync
# A level that changes at any time has no hold relation to the capturing clock.
set_false_path -hold -from [get_cells {u_node.request*}] -to $request_sync

# Acknowledge is bounded to one core cycle into the first stage of its synchronizer in the ring domain.
set acknowledge_sync [get_pins {u_node.u_acknowledge_sync.first_stage*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_crossing.acknowledge*}] -to $acknowledge_sync
# A level that changes at any time has no hold relation to the capturing clock.
set_false_path -hold -from [get_cells {u_crossing.acknowledge*}] -to $acknowledge_sync

# Core-busy is bounded to one core cycle into the first stage of its synchronizer in the ring domain.
set busy_sync [get_pins {u_node.u_busy_sync.first_stage*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_crossing.core_busy*}] -to $busy_sync
# A level that changes at any time has no hold relation to the capturing clock.
set_false_path -hold -from [get_cells {u_crossing.core_busy*}] -to $busy_sync

# The core's reset is bounded to one core cycle into the first stage of its synchronizer in the ring domain.
set core_reset_sync [get_pins {u_node.u_core_reset_sync.first_stage*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_core_reset.reset_n*}] -to $core_reset_sync
# A level that changes at any time has no hold relation to the capturing clock.
set_false_path -hold -from [get_cells {u_core_reset.reset_n*}] -to $core_reset_sync

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
