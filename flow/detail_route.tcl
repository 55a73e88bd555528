# Detailed routing

read_db $::env(FLOW_DIR)/5_1_grt.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4

# Route on met1 to met4
set_thread_count $::env(THREADS)
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $::env(REPORTS)/5_route_drc.rpt \
  -output_maze $::env(FLOW_DIR)/logs/5_route_maze.log \
  -verbose 1

# Repair antennas left by the router
# Each round adds diodes and routes their nets again.
set round 0
while {[repair_antennas -iterations 5 -ratio_margin 10] && $round < 3} {
  incr round
  puts "detail_route: antenna round $round"
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::env(REPORTS)/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS)/5_route_antenna.rpt
if {![design_is_routed]} {
  error "detail_route: unrouted nets remain"
}

write_db $::env(FLOW_DIR)/5_2_route.odb
