# Power grid

read_db $::env(FLOW_DIR)/2_3_taps.odb

# Tie cell and SRAM supplies to the same two nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid
# The met5 straps carry the chip grid and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer $::env(SUPPLY_LAYER) -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $::env(SUPPLY_LAYER)]

# SRAMs join the met5 straps through their met4 rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers [list met4 $::env(SUPPLY_LAYER)]

pdngen
write_db $::env(FLOW_DIR)/2_4_pdn.odb
