# Filler, metal fill and final views

read_db $::env(FLOW_DIR)/5_2_route.odb
set block [ord::get_db_block]

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement -verbose
global_connect

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v
