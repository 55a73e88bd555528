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
# scan clock, and every sign-off mode holds it constant. A bound of two
# functional periods stands in for the scan period, so that the flow builds
# a bounded enable tree without chasing a functional-rate target that no
# mode has. It also replaces the crossing bound on the enable, which is timed
# against both clocks.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports scan_en]
