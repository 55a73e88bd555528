# Flow constraints

source [file join [file dirname [info script]] func.sdc]

# Free the test pins, so that placement and repair also see the shift paths
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# test_mode is static in every mode, so it is bounded like a reset and takes
# no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# scan_en changes only between shift and capture, under the tester's 50 ns
# scan clock, and every sign-off mode holds it constant. Two functional cycles
# stand in for the scan period, so that the flow builds a bounded enable tree
# without chasing a functional-rate target that no mode has.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
