# CORE CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# TEST CONTROLS
# Functional mode holds scan shift off in the flops and the clock gates.
set_case_analysis 0 [get_ports scan_en]
# Functional mode lets table writes through, which test mode blocks.
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY DRIVERS AND LOADS
# Abstract views are written with lpm_abstract set, so that no driver is counted into their arcs.
if {![info exists ::lpm_abstract] || !$::lpm_abstract} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SPINE INTERFACE
# The spine launches from a register next to the slice and captures in another next to it.
# It is given 40% of the cycle on each side and the slice keeps the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set slice_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 333 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 333 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The spine's core reset register drives every slice's rst_n, which enters one reset register beside
# the pin, so the spine takes 60% of the cycle there.
set_input_delay {*}$outside -max 500 [get_ports rst_n]

# RESULT HOLD SPLIT
# The slice holds each result port until this many ps after its mean flop clock, at each corner, and
# the spine's capture registers rely on that hold share (Implementation plan, slice port budgets).
set result_hold_split_ps {slow 37 typical 20 fast 7}
# A sign-off session times one corner and takes its split. A flow session that times several corners
# at once takes the smallest of theirs, which binds at fast, and so does one with only the default corner.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set split_corners [list $::env(SIGNOFF_ROLE)]
} else {
    set split_corners [sta::scenes]
}
set result_hold_split {}
foreach corner $split_corners {
    if {$corner eq "default"} {
        set split [tcl::mathfunc::min {*}[dict values $result_hold_split_ps]]
    } elseif {[dict exists $result_hold_split_ps $corner]} {
        set split [dict get $result_hold_split_ps $corner]
    } else {
        error "no result hold split for the corner $corner"
    }
    if {$result_hold_split eq "" || $split < $result_hold_split} { set result_hold_split $split }
}
set_output_delay {*}$outside -min [expr {-$result_hold_split}] [get_ports {res_valid res_data[*]}]

# SCAN PORTS
# In functional operation the scan ports run to the scan pipeline registers beside the top's east
# pins, a whole cycle away, and the spine's wires across the die take 60% of it.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so they take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
