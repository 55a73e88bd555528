# Tap cells

read_db $::env(FLOW_DIR)/2_2_floorplan.odb

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2
global_connect

write_db $::env(FLOW_DIR)/2_3_taps.odb
