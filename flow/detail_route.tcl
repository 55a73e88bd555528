# Detailed routing

read_db $::env(FLOW_DIR)/5_1_grt.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4

# Route on met1 to met4
set_thread_count $::env(THREADS)
detailed_route \
  -output_drc $::env(REPORTS)/5_route_drc.rpt \
  -output_maze $::env(FLOW_DIR)/logs/5_route_maze.log \
  -verbose 1
write_db $::env(FLOW_DIR)/5_2_route_before_antenna.odb

# Repair antennas left by the router
# Each round adds diodes and routes their nets again.
set round 0
set congestion_args {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  lappend congestion_args -allow_congestion
}
while {[repair_antennas -iterations 1 -ratio_margin 0 {*}$congestion_args] && $round < 1} {
  incr round
  puts "detail_route: antenna round $round"
  detailed_route \
    -output_drc $::env(REPORTS)/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS)/5_route_antenna.rpt
if {![design_is_routed]} {
  error "detail_route: unrouted nets remain"
}

write_db $::env(FLOW_DIR)/5_2_route.odb
