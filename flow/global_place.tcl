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

# Find the centre of a group of registers
proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $insts] / $dbu}] [expr {$y / [llength $insts] / $dbu}]]
}

# Hold a 200 x 200 um box at half density around them, inside the core
# and clear of the corridor
proc reserve_eco_space {name insts} {
  if {[llength $insts] == 0} {
    error "global_place: no registers found for the $name box"
  }
  lassign [centre_of $insts] x y
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 100), [$core xMax] / double($dbu) - 100)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 100), [$core yMax] / double($dbu) - 100)}]
  set corridor [lindex [[[ord::get_db_block] findRegion soft_decision_west] getBoundaries] 0]
  set corridor_south [expr {[$corridor yMin] / double($dbu)}]
  set corridor_north [expr {[$corridor yMax] / double($dbu)}]
  if {$y + 100 > $corridor_south && $y - 100 < $corridor_north} {
    set y [expr {$y > ($corridor_south + $corridor_north) / 2 ? $corridor_north + 100 : $corridor_south - 100}]
  }
  set box [list [expr {$x - 100}] [expr {$y - 100}] [expr {$x + 100}] [expr {$y + 100}]]
  create_blockage -region $box -max_density 50
  puts "global_place: $name box at $box around [llength $insts] registers"
}

# ECO whitespace
# The boxes follow the FFT output registers (those loaded from the scaling
# step) and the STATUS flags, so they are set after a first placement, and the
# placement is then refined around them without a second timing pass.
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
set status_flags {}
foreach inst [$block getInsts] {
  if {[string match u_regfile/rate_error_flags* [$inst getName]]} {
    lappend status_flags $inst
  }
}
reserve_eco_space fft_output $fft_outputs
reserve_eco_space status $status_flags
global_placement -density 0.6 -incremental

report_worst_slack -max -digits 3
report_tns -digits 1

# Tie the supplies of the cells that placement added
global_connect

write_db $::env(FLOW_DIR)/3_place_gp.odb
