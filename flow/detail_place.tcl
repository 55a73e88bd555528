# Buffering and detailed placement

read_db $::env(FLOW_DIR)/3_place_stitch.odb
source flow/views.tcl
source flow/fanout_tree.tcl
read_sdc constraints/flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep probe and low-power cells out of repair
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# Remove the buffers that synthesis left on constants
# The configuration write data's unused top bits (cfg_din[29:24]) reach four
# SRAMs through one buffer each, which repair_design leaves alone because its
# input is constant; the slew reached 4 ns. Without the buffers each SRAM pin
# gets a tie cell of its own below. remove_buffers ignores dont_touch for a
# named list, so the spare buffers, tied and dont_touch, are left out of it.
set tie_buffers {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} continue
  foreach term [$input getITerms] {
    if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      lappend tie_buffers [$inst getName]
    }
  }
}
puts "detail_place: [llength $tie_buffers] buffers on constants removed"
if {[llength $tie_buffers] > 0} {
  remove_buffers {*}$tie_buffers
}

# Give each tie load a tie cell of its own, so that no constant net spans
# the die (the coefficient SRAMs' write masks are tied high). The spare
# clusters' ties and their nets are dont_touch, which the repair skips, so
# that every cluster keeps one shared tie cell.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

# Buffer the ports
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_2

# Buffer the SRAM inputs at their macros
# One register drove the address of three coefficient SRAMs across the south
# row (u_fir/coef_addr[5], 2 fF over its limit in run d3), and long wires into
# SRAM address pins broke the antenna rule. Each macro's pins on a net that
# reaches more than one macro, or whose driver lies over 100 um away, get a
# buffer of their own just outside the macro's nearest edge.
proc sram_buffer_location {macro term} {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [$macro getBBox]
  set clearance 14000
  set distances [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set x [expr {[$edge xMin] - $clearance}] }
    1 { set x [expr {[$edge xMax] + $clearance}] }
    2 { set y [expr {[$edge yMin] - $clearance}] }
    3 { set y [expr {[$edge yMax] + $clearance}] }
  }
  return [list $x $y]
}

set sram_input_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict lappend sram_input_nets [$net getName] $term
  }
}
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set sram_buffers 0
dict for {name terms} $sram_input_nets {
  set net [$block findNet $name]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
  set macros [lsort -unique [lmap term $terms { [$term getInst] getName }]]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach macro_name $macros {
    set macro [$block findInst $macro_name]
    set pins {}
    foreach term $terms {
      if {[[$term getInst] getName] eq $macro_name} { lappend pins $term }
    }
    set box [[lindex $pins 0] getBBox]
    set distance [expr {abs([$box xMin] - $driver_x) + abs([$box yMin] - $driver_y)}]
    if {[llength $macros] == 1 && $distance <= 100000} continue
    set buffer [odb::dbInst_create $block $buffer_master "sram_input_buffer_$sram_buffers"]
    set output [odb::dbNet_create $block "sram_input_$sram_buffers"]
    foreach pin $pins {
      $pin disconnect
      $pin connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[sram_buffer_location $macro [lindex $pins 0]]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
  }
}
puts "detail_place: $sram_buffers SRAM input buffers"

# Build the scan enable's tree
# repair_design strings buffers along the 5,500 SCE loads one after another,
# 12 ns end to end, so the net gets a balanced tree first.
set scan_enable [[[lindex [[$block findNet scan_en] getITerms] 0] getInst] findITerm X]
build_fanout_tree [[$scan_enable getNet] getName] 24 12 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16

# Collect the buffers that a net passes through on its way to registers
proc buffers_after {net} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {![$term isInputSignal] || [$master isSequential] || [$master isBlock]} continue
    if {![regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|inv|clkinv)_} [$master getName]]} continue
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[buffers_after [$output getNet]]
      }
    }
  }
  return $found
}

# Read a LAYER or MACRO block of the kit's LEF
proc lef_block {file kind name} {
  global lef_text
  if {![info exists lef_text($file)]} {
    set channel [open $file]
    set lef_text($file) [read $channel]
    close $channel
  }
  if {![regexp "\n$kind $name\\s.*?\nEND $name" $lef_text($file) block]} {
    error "detail_place: no $kind $name in $file"
  }
  return $block
}

proc lef_pin_area {master pin keyword} {
  global cell_lef
  set block [lef_block $cell_lef MACRO $master]
  if {![regexp "PIN $pin\\s.*?$keyword\\s+(\[0-9.\]+)\\s*;" $block match area]} {
    error "detail_place: no $keyword on $master/$pin"
  }
  return $area
}

# Interpolate the met3 side-area ratio limit for a driver's diffusion area
proc side_ratio_limit {diffusion} {
  global side_ratio_pwl
  set previous ""
  foreach {area ratio} $side_ratio_pwl {
    if {$diffusion <= $area} {
      if {$previous eq ""} {
        return $ratio
      }
      lassign $previous low_area low_ratio
      return [expr {$low_ratio + ($ratio - $low_ratio) * ($diffusion - $low_area) / ($area - $low_area)}]
    }
    set previous [list $area $ratio]
  }
  return $ratio
}

# Find the long leg of each bus bit
# A leg runs from a stage 1 register's Q through the buffers that
# timing-driven global placement left along it to its stage 2 loads.
set legs {}
foreach inst [$block getInsts] {
  if {![string match u_sd_pipe/stage1_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set source [[$inst findITerm Q] getNet]
  set buffers [buffers_after $source]
  set loads {}
  foreach buffer $buffers {
    if {![string match sky130_fd_sc_hd__*buf_* [[$buffer getMaster] getName]]} {
      error "detail_place: [$buffer getName] on the leg of [$inst getName] is not a buffer"
    }
    foreach term [[[$buffer findITerm X] getNet] getITerms] {
      if {[$term isInputSignal] && [lsearch -exact $buffers [$term getInst]] < 0} {
        lappend loads $term
      }
    }
  }
  if {![regexp {stage1_(\w+?)(?:\\?\[(\d+)\\?\])?\$} [$inst getName] match field index]} {
    error "detail_place: no bit in the name [$inst getName]"
  }
  lappend legs [dict create register $inst source $source buffers $buffers loads $loads bit $field$index]
}
puts "detail_place: [llength $legs] soft-decision legs"

# Find the delay-optimal repeater distance on met3
# The resizer's delay model gives the repeater's delay into a wire of met3's
# resistance and capacitance and its own input, per um of wire.
set repeater_cell sky130_fd_sc_hd__buf_8
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set_wire_rc -signal -layer met3
set optimum_length 0
set optimum_delay 1.0
for {set length 100} {$length <= 5000} {incr length 50} {
  set delay [expr {[rsz::buffer_wire_delay [get_lib_cell $repeater_cell] [expr {$length * 1e-6}]] / $length}]
  if {$delay < $optimum_delay} {
    set optimum_length $length
    set optimum_delay $delay
  }
}
set_wire_rc -signal -layer met1
puts [format "detail_place: %s on met3 is fastest per um at %d um of wire (%.3f ps/um)" $repeater_cell $optimum_length [expr {$optimum_delay * 1e12}]]

# Bound each met3 segment by the antenna side-area ratio of its loads
# With met3 this cheap the delay optimum is longer than the leg, so the
# spacing is set by the antenna rule instead. Every segment reaches its
# driver's diffusion on met3, so the diffusion-dependent limit applies, with
# a 10% margin.
set cell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set met3_lef [lef_block $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef LAYER met3]
regexp {THICKNESS\s+([0-9.]+)} $met3_lef match met3_thickness
regexp {ANTENNADIFFSIDEAREARATIO\s+PWL\s+\((.*?)\)\s*;} $met3_lef match pwl
set side_ratio_pwl [regsub -all {[()]} $pwl { }]
set repeater_gate [lef_pin_area $repeater_cell A ANTENNAGATEAREA]
set drivers [list [lef_pin_area $repeater_cell X ANTENNADIFFAREA]]
set last_gate 1e9
foreach leg $legs {
  set register [dict get $leg register]
  lappend drivers [lef_pin_area [[$register getMaster] getName] Q ANTENNADIFFAREA]
  set gate 0.0
  foreach term [dict get $leg loads] {
    set gate [expr {$gate + [lef_pin_area [[[$term getInst] getMaster] getName] [[$term getMTerm] getName] ANTENNAGATEAREA]}]
  }
  set last_gate [expr {min($last_gate, $gate)}]
}
set ratio_limit [side_ratio_limit [tcl::mathfunc::min {*}$drivers]]
set side_per_um [expr {2.0 * $met3_thickness}]
set antenna_length [expr {0.9 * $ratio_limit * $repeater_gate / $side_per_um}]
set last_length [expr {0.9 * [side_ratio_limit [lindex $drivers 0]] * $last_gate / $side_per_um}]
puts [format "detail_place: met3 antenna bound %.0f um into a repeater, %.0f um into the stage 2 loads" $antenna_length $last_length]

# Set out the repeater columns
# The first and last columns stand at the ends of the long leg, so that
# the stage registers, with their weak outputs and small gates, drive and
# take short segments. The columns between divide the leg evenly in steps no
# longer than the bound.
set west_box [lindex [[$block findRegion soft_decision_west] getBoundaries] 0]
set east_box [lindex [[$block findRegion soft_decision_east] getBoundaries] 0]
set repeater_width [$repeater_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set leg_end 0
foreach leg $legs {
  incr leg_end [[[[lindex [dict get $leg loads] 0] getInst] getBBox] xMin]
}
set leg_end [expr {$leg_end / [llength $legs]}]
set first_column [expr {[$west_box xMax] + 20 * $site_width}]
set last_column [expr {[$east_box xMin] - 2 * $repeater_width - 20 * $site_width}]
if {($leg_end - $last_column) / double($dbu) > $last_length} {
  error "detail_place: the last repeater column lies [expr {($leg_end - $last_column) / $dbu}] um from stage 2, over the antenna bound"
}
set step_limit [expr {min($optimum_length, $antenna_length) * $dbu}]
set step_count [expr {int(ceil(double($last_column - $first_column) / $step_limit))}]
set columns {}
for {set column 0} {$column <= $step_count} {incr column} {
  lappend columns [expr {$first_column + round(double($last_column - $first_column) * $column / $step_count)}]
}
puts "detail_place: [llength $columns] repeater columns at x [lmap x $columns { format %.1f [expr {$x / double($dbu)}] }] um, [format %.0f [expr {double($last_column - $first_column) / $step_count / $dbu}]] um apart"

# Rebuild each leg through the columns
# Each bit's repeaters stand in its stage 1 register's row, next to its
# track. A second bit in the same row goes one cell further east. The
# repeaters are kept from repair, which would move them out of their columns.
set slots [dict create]
set leg_repeaters [dict create]
foreach leg $legs {
  foreach term [dict get $leg loads] {
    $term disconnect
  }
  foreach buffer [dict get $leg buffers] {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set register [dict get $leg register]
  set y [lindex [$register getLocation] 1]
  set previous [dict get $leg source]
  set column 0
  foreach x $columns {
    incr column
    set slot [expr {[dict exists $slots $column,$y] ? [dict get $slots $column,$y] : 0}]
    dict set slots $column,$y [expr {$slot + 1}]
    set repeater [odb::dbInst_create $block $repeater_master "u_sd_pipe/leg_repeater_${column}_[dict get $leg bit]"]
    set output [odb::dbNet_create $block "u_sd_pipe/leg_${column}_[dict get $leg bit]"]
    [$repeater findITerm A] connect $previous
    [$repeater findITerm X] connect $output
    $repeater setOrient [$register getOrient]
    $repeater setLocation [expr {$x + $slot * ($repeater_width + $site_width)}] $y
    $repeater setPlacementStatus PLACED
    dict lappend leg_repeaters $column $repeater
    set previous $output
  }
  foreach term [dict get $leg loads] {
    $term connect $previous
  }
}
puts "detail_place: [expr {[llength $legs] * [llength $columns]}] $repeater_cell repeaters on the long leg"

# Tie the repeaters' supplies, then keep them from the repair
# global_connect leaves dont_touch cells alone: in run r3 the 516 repeaters
# were marked first, and sign-off's grid check found their 2,064 supply pins on
# no net (probe on run r3's final database).
global_connect
foreach repeater [concat {*}[dict values $leg_repeaters]] {
  $repeater setDoNotTouch 1
}

# Repair slew, capacitance and fanout with margin for routing
repair_design -slew_margin 10 -cap_margin 10

# Sort the soft-decision pipe into its two stages and the repeaters between
# them. Stage 1 takes the stage1_* registers, their clock gate and the input
# buffers in front of them, stage 2 the rest of the pipe and the output
# buffers behind it, and the middle takes the repeaters of the long leg.
set west_cells {}
set east_cells {}
set middle_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_sd_pipe/*stage1_* $name]} {
    lappend west_cells $inst
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
        lappend middle_cells {*}[buffers_after [$term getNet]]
      }
    }
  } elseif {[string match u_sd_pipe/* $name] && ![string match u_sd_pipe/leg_repeater_* $name]} {
    lappend east_cells $inst
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
        lappend east_cells {*}[buffers_after [$term getNet]]
      }
    }
  }
}
foreach term [$block getBTerms] {
  if {[string match sdi_* [$term getName]]} {
    lappend west_cells {*}[buffers_after [$term getNet]]
  }
}

# Open the long leg of the corridor to the repeaters alone
# During global placement a hard blockage kept every cell out of it. It now
# becomes a third fenced region, whose group holds only the repeaters.
set west_region [$block findRegion soft_decision_west]
set east_region [$block findRegion soft_decision_east]
set west_box [lindex [$west_region getBoundaries] 0]
set east_box [lindex [$east_region getBoundaries] 0]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] \
      && [$box xMin] == [$west_box xMax] && [$box xMax] == [$east_box xMin]} {
    odb::dbBlockage_destroy $blockage
  }
}
set middle_region [odb::dbRegion_create $block soft_decision_middle]
$middle_region setRegionType EXCLUSIVE
odb::dbBox_create $middle_region [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]

# Fence the pipe
foreach {region cells} [list $west_region $west_cells $east_region $east_cells $middle_region $middle_cells] {
  set group [odb::dbGroup_create $region [$region getName]]
  # Members go in by instance name: sorting the object handles ordered them
  # by memory address, which changes between runs, and the legalizer's
  # result follows the group's order (run r10's west-corridor input buffers
  # input7340 and input7341 traded sites against run r9b's from identical
  # global placement).
  foreach name [lsort -unique [lmap inst $cells {$inst getName}]] {
    $group addInst [$block findInst $name]
  }
  puts "detail_place: [$region getName] holds [llength [$group getInsts]] cells"
}

# Lift the ECO boxes while legalizing
# The legalizer takes a partial blockage for a hard one and then rejects the
# taps inside it, so the boxes are set aside and put back unchanged.
set eco_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set box [$blockage getBBox]
    lappend eco_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize
# A tie cell abutting some cells breaks the kit's npc.2 rule, so it gets one
# site of space on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Take met1 away from the long leg but at the repeater columns
# The bus then runs on met3 from stage to stage, while met2 and met4 stay
# for the nets that cross the corridor. Each opening spans its column's
# cells and 2 um on either side for pin access, and the obstruction stays
# 2 um clear of the stage regions' cells.
set met1 [[$block getTech] findLayer met1]
set middle_box [lindex [[$block findRegion soft_decision_middle] getBoundaries] 0]
set margin [expr {2 * $dbu}]
set openings {}
dict for {column repeaters} $leg_repeaters {
  set left [tcl::mathfunc::min {*}[lmap repeater $repeaters { [$repeater getBBox] xMin }]]
  set right [tcl::mathfunc::max {*}[lmap repeater $repeaters { [$repeater getBBox] xMax }]]
  lappend openings [list [expr {$left - $margin}] [expr {$right + $margin}]]
}
set x [expr {[$middle_box xMin] + $margin}]
foreach opening [concat [lsort -integer -index 0 $openings] [list [list [expr {[$middle_box xMax] - $margin}] 0]]] {
  lassign $opening left right
  odb::dbObstruction_create $block $met1 $x [$middle_box yMin] $left [$middle_box yMax]
  puts [format "detail_place: met1 obstruction from x %.2f to %.2f um" [expr {$x / double($dbu)}] [expr {$left / double($dbu)}]]
  set x $right
}

foreach box $eco_boxes {
  lassign $box x0 y0 x1 y1 density
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
}

# Tie the supplies of the cells that placement added
global_connect

write_db $::env(FLOW_DIR)/3_place_dp.odb
write_def $::env(FLOW_DIR)/3_place_dp.def
