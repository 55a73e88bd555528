# Legalization with the ECO boxes lifted

# The legalizer takes a partial blockage for a hard one and then rejects the
# taps inside it, so the ECO boxes are set aside and put back unchanged. A
# tie cell abutting some cells breaks the kit's npc.2 rule, so it gets one
# site of space on either side.
proc legalize {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
      odb::dbBlockage_destroy $blockage
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 density
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
  }
  global_connect
}
