source $::env(LPM_ROOT)/constraints/lpm_slice_1200_func.sdc

# TEST CONTROLS IN THE FLOW
# The flow frees scan_en and test_mode, which the func mode holds low, so that repair builds their
# buffer trees and the scan-in paths get hold repair. Sign-off keeps each mode's case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en and test_mode change only between patterns at the 10 ns shift period, so their paths get
# ten core cycles for setup while hold stays on the launch edge.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]
