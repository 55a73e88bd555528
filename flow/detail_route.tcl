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

write_db $::env(FLOW_DIR)/5_2_route.odb
