# Clock crossings and asynchronous inputs

set crossing_bound 13.333

# The APB handshake and the core-reset flag are the only paths between the
# clocks. Each side synchronizes the request, acknowledge or flag and samples
# the held address, data and error registers only after it, so one core period
# bounds every such path and its hold check does not apply.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Both resets are asserted asynchronously and released through synchronizers,
# and presetn also enters clk_core through a synchronous copy. They are bounded
# like a crossing and take no hold check. The bound ends at the registers and
# the clock gates, whose reset, set, data and enable pins check it. An antenna
# diode on a reset net is a pin without a check: a bound from the ports alone
# made each one an endpoint of the exception, so that the count of excepted
# endpoints followed the antenna repair from one build to the next.
set reset_ends [concat [all_registers] \
  [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_core_n presetn}] -to $reset_ends
set_false_path -hold -from [get_ports {rst_core_n presetn}] -to $reset_ends
