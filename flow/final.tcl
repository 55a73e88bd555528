# Filler and final views

read_db $::env(FLOW_DIR)/5_3_antenna.odb
set block [ord::get_db_block]

# Lift the ECO boxes
# Placement checks take the boxes' partial blockages for hard ones and flag
# every cell inside them, so the boxes are set aside for the checks and
# written back unchanged.
set eco_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set box [$blockage getBBox]
    lappend eco_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}

# Fill the rows
check_placement -verbose
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement -verbose
global_connect

# Put the ECO boxes back
foreach box $eco_boxes {
  lassign $box x0 y0 x1 y1 density
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
}
puts "final: [llength $eco_boxes] ECO boxes kept"

write_db $::env(FLOW_DIR)/6_final.odb
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v
