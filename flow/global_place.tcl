# Global placement

read_db $::env(FLOW_DIR)/2_4_pdn.odb
source flow/views.tcl
read_sdc constraints/flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4

# Find a free stretch of a row for one cell
# Occupied spans per row start with the taps. The search walks in site steps
# from the wanted x, east or west, until the cell fits.
proc fit_in_row {row_index x width step} {
  global occupied site_width core_x0
  set x [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
  while 1 {
    set clear 1
    foreach span [dict get $occupied $row_index] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict lappend occupied $row_index [list $x [expr {$x + $width}]]
      return $x
    }
    set x [expr {$x + $step * $site_width}]
  }
}

# Pre-place the soft-decision pipe
# Each register goes in the row of its own pin, the first stage at the west
# end of the corridor and the second at the east end, and stays fixed. The
# corridor keeps every other cell out, and the repeaters of the long leg join
# it at detailed placement. Each cell keeps eight free sites to its east, so
# that timing repair can upsize it in place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set rows [$block getRows]
set row_height [expr {[[[lindex $rows 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex $rows 0] getSite] getWidth] / double($dbu)}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set row_index [expr {round(([$box yMin] / double($dbu) - $core_y0) / $row_height)}]
  dict lappend occupied $row_index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set row_orient [dict create]
foreach row $rows {
  set row_index [expr {round(([[$row getBBox] yMin] / double($dbu) - $core_y0) / $row_height)}]
  dict set row_orient $row_index [$row getOrient]
  if {![dict exists $occupied $row_index]} {
    dict set occupied $row_index {}
  }
}
set corridor [lindex [[$block findRegion soft_decision_west] getBoundaries] 0]
set corridor_middle [expr {([$corridor yMin] + [$corridor yMax]) / 2.0 / $dbu}]

proc place_fixed {inst x_wanted y_wanted step} {
  global dbu core_y0 row_height row_orient
  set row_index [expr {int(($y_wanted - $core_y0) / $row_height)}]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu) + 3.68}]
  set x [fit_in_row $row_index $x_wanted $width $step]
  $inst setOrient [dict get $row_orient $row_index]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_y0 + $row_index * $row_height) * $dbu)}]
  $inst setPlacementStatus FIRM
}

set pipe_cells 0
foreach inst [$block getInsts] {
  if {![string match u_sd_pipe/* [$inst getName]]} continue
  set west [string match u_sd_pipe/*stage1_* [$inst getName]]
  set step [expr {$west ? 1 : -1}]
  set x [expr {$west ? $core_x0 + 25.0 : $core_x1 - 30.0 - [[$inst getMaster] getWidth] / double($dbu)}]
  set y $corridor_middle
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term isClocked]} continue
    foreach port [$net getBTerms] {
      if {[string match sd?_* [$port getName]]} {
        set y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2.0 / $dbu}]
      }
    }
  }
  place_fixed $inst $x $y $step
  incr pipe_cells
}
puts "global_place: $pipe_cells soft-decision cells fixed in the corridor"

# Keep the FFT scaling step's buffers, so that an ECO finds its nets by name
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_fft/u_scale_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Place at the real clock
global_placement -timing_driven -density 0.6

# ECO whitespace
# The boxes follow the FFT output registers (those loaded from the scaling
# step) and the STATUS and held read-data registers, so they are set after
# the placement.
set fft_outputs {}
foreach inst [$block getInsts] {
  if {![string match u_fft/u_scale_* [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach sink [[$term getNet] getITerms] {
      if {[[[$sink getInst] getMaster] isSequential]} {
        lappend fft_outputs [$sink getInst]
      }
    }
  }
}
set status_registers {}
foreach inst [$block getInsts] {
  if {[string match u_regfile/rate_error_flags* [$inst getName]] || [string match u_regfile/reg_rdata* [$inst getName]]} {
    lappend status_registers $inst
  }
}

# Index the rows and the keep-outs
# The tap stage cuts the rows 10 um around each SRAM, so a box that lies on
# rows is clear of the macros, their halos and the core edge. The corridor,
# its regions and the SRAM channels are kept out by their own shapes.
set row_spans [dict create]
foreach row $rows {
  set box [$row getBBox]
  set row_index [expr {round(([$box yMin] / double($dbu) - $core_y0) / $row_height)}]
  dict lappend row_spans $row_index [list [$box xMin] [$box xMax]]
}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Test a box against the keep-outs and the rows
proc box_is_clear {x0 y0 x1 y1} {
  global keepouts row_spans dbu core_y0 row_height
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  set first [expr {round(($y0 / double($dbu) - $core_y0) / $row_height)}]
  set last [expr {round(($y1 / double($dbu) - $core_y0) / $row_height)}]
  for {set row_index $first} {$row_index < $last} {incr row_index} {
    set covered 0
    if {[dict exists $row_spans $row_index]} {
      foreach span [dict get $row_spans $row_index] {
        if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# Reserve one box at half density beside its registers
# The free half of the box takes the revision's cells at the mean area of
# the registers' own module, twice over, since the legalizer needs slack
# around cells that are pulled towards their pins. The box is square where
# it fits, and otherwise two or four times as wide as it is tall. Its
# position is the clear one, on whole rows and sites, whose centre lies
# nearest to the registers' centroid.
proc reserve_eco_space {name insts cells} {
  global block dbu core_x0 core_y0 row_height site_width keepouts
  if {[llength $insts] == 0} {
    error "global_place: no registers found for the $name box"
  }
  set module [file dirname [[lindex $insts 0] getName]]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [file dirname [$inst getName]] ne $module} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr count
  }
  set mean_area [expr {$area / $count}]
  set box_area [expr {2.0 * $cells * $mean_area / 0.5}]

  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]

  set site [expr {round($site_width * $dbu)}]
  set pitch [expr {round($row_height * $dbu)}]
  set reach 600.0
  foreach ratio {1 2 4} {
    set rows_high [expr {int(ceil(sqrt($box_area / $ratio) / $row_height))}]
    set sites_wide [expr {int(ceil($box_area / ($rows_high * $row_height) / $site_width))}]
    set width [expr {$sites_wide * $site}]
    set height [expr {$rows_high * $pitch}]
    set best ""
    set first_row [expr {int(($y - $reach - $core_y0) / $row_height)}]
    set last_row [expr {int(($y + $reach - $core_y0) / $row_height)}]
    set first_site [expr {int(($x - $reach - $core_x0) / $site_width)}]
    set last_site [expr {int(($x + $reach - $core_x0) / $site_width)}]
    for {set row_index [expr {max($first_row, 0)}]} {$row_index <= $last_row} {incr row_index} {
      set y0 [expr {round($core_y0 * $dbu) + $row_index * $pitch}]
      set dy [expr {($y0 + $height / 2.0) / $dbu - $y}]
      for {set site_index [expr {max($first_site, 0)}]} {$site_index <= $last_site} {incr site_index 4} {
        set x0 [expr {round($core_x0 * $dbu) + $site_index * $site}]
        set dx [expr {($x0 + $width / 2.0) / $dbu - $x}]
        set distance [expr {hypot($dx, $dy)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {![box_is_clear $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]} continue
        set best [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "global_place: no clear place for the $name box within $reach um of its registers"
  }

  set region [lmap value $best {expr {$value / double($dbu)}}]
  create_blockage -region $region -max_density 50
  lappend keepouts $best
  puts [format "global_place: %s box at %s, %.1f x %.1f um for %d cells of %.1f um2, %.1f um from the centroid of %d registers" \
    $name $region [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $cells $mean_area \
    $best_distance [llength $insts]]
  thin_box $name $best $insts
}

# Thin a box to half density
# An incremental global placement skips a design whose cells are all placed
# (GPL-0156), so it never spread the cells out of the boxes. Instead the
# cells nearest an edge move just outside it, onto clear rows, until the
# rest fill at most half of the box. The served registers stay, and
# detailed placement legalizes the moved cells.
proc thin_box {name box keep} {
  global block
  lassign $box x0 y0 x1 y1
  set limit [expr {0.5 * ($x1 - $x0) * double($y1 - $y0)}]
  set area 0.0
  set movable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set area [expr {$area + [$cell getDX] * double([$cell getDY])}]
    if {[$inst getPlacementStatus] eq "PLACED" && [$master getType] eq "CORE" && $inst ni $keep} {
      lappend movable [list [expr {min($x - $x0, $x1 - $x, $y - $y0, $y1 - $y)}] $inst]
    }
  }
  set before [expr {50.0 * $area / $limit}]
  set moved 0
  foreach item [lsort -real -index 0 $movable] {
    if {$area <= $limit} break
    set inst [lindex $item 1]
    set cell [$inst getBBox]
    set width [$cell getDX]
    set height [$cell getDY]
    lassign [$inst getLocation] x y
    set moves {}
    foreach {to_x to_y} [list [expr {$x0 - $width}] $y $x1 $y $x [expr {$y0 - $height}] $x $y1] {
      lappend moves [list [expr {abs($to_x - $x) + abs($to_y - $y)}] $to_x $to_y]
    }
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance to_x to_y
      if {[box_is_clear $to_x $to_y [expr {$to_x + $width}] [expr {$to_y + $height}]]} {
        $inst setLocation $to_x $to_y
        set area [expr {$area - $width * double($height)}]
        incr moved
        break
      }
    }
  }
  puts [format "global_place: %s box filled %.1f%% by cells, %.1f%% after moving %d of them out" \
    $name $before [expr {50.0 * $area / $limit}] $moved]
}

# Size the boxes by the ECO plan
# The FFT-output box takes ECO 1 (103 cells) and the status box ECO 2 (67).
# ECO 2's element flag and its gate also go by the FFT outputs, within the
# margin of that box.
reserve_eco_space fft_output $fft_outputs 103
reserve_eco_space status $status_registers 67

report_worst_slack -max -digits 3
report_tns -digits 1

# Tie the supplies of the cells that placement added
global_connect

write_db $::env(FLOW_DIR)/3_place_gp.odb
