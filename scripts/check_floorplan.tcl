# Floorplan and scan check

set failures 0
set failed {}

proc judge {name passed detail} {
  global failures failed
  if {$passed} {
    puts "check: $name ok ($detail)"
  } else {
    puts "check: $name FAILED ($detail)"
    incr failures
    lappend failed $name
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    error "check: $path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside {point box} {
  lassign $point x y
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# Utilization at the floorplan, before taps and buffering
proc check_utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  judge utilization [expr {abs($utilization - 44.0) <= 1.0}] [format "%.2f%% at the floorplan, target 44 +/- 1" $utilization]
}

# Outline, exactly 2:1 with its long edges north and south
proc check_outline {block} {
  set die [$block getDieArea]
  judge outline [expr {[$die dx] == 2 * [$die dy]}] "die [microns [$die dx]] x [microns [$die dy]] um"
}

# SRAM positions, orientations and grid rules
proc check_macros {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro([lindex [split [$inst getName] /] 0]) $inst
    }
  }
  judge macro_count [expr {[array size macro] == 9}] "[array size macro] SRAMs"
  set north {u_hist0 u_hist1 u_hist2 u_map u_phase}
  set south {u_coef0 u_coef1 u_coef2 u_reorder}
  foreach name [concat $north $south] {
    if {![info exists macro($name)]} {
      judge macro_$name 0 "not found"
      continue
    }
    set inst $macro($name)
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set wanted [expr {$name in $north || $name eq "u_reorder" ? "MX" : "R0"}]
    judge orientation_$name [expr {$orient eq $wanted}] "$orient, planned $wanted"
    judge fixed_$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    judge manufacturing_grid_$name [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] \
      "[microns [$box xMin]] [microns [$box yMin]]"
    # Pin edge 0.8 um inside a 6.9 um global-routing line
    set edge [expr {$name in $north ? [$box yMin] + 800 : [$box yMax] - 800}]
    judge routing_grid_$name [expr {$edge % 6900 == 0}] "grid line at [microns $edge] um"
  }
  if {[array size macro] != 9} return

  # Rows, order and spacing
  foreach row [list [lrange $north 0 2] [lrange $north 3 4] [lrange $south 0 2]] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set gap [expr {[[$macro($right) getBBox] xMin] - [[$macro($left) getBBox] xMax]}]
      judge gap_${left}_$right [expr {$gap == 60000}] "[microns $gap] um"
    }
  }
  foreach name $north {
    judge north_row_$name [expr {[[$macro($name) getBBox] yMin] == [[$macro(u_hist0) getBBox] yMin]}] "one row"
  }
  foreach name $south {
    judge south_row_$name [expr {[[$macro($name) getBBox] yMin] == [[$macro(u_coef0) getBBox] yMin]}] "one row"
  }
  judge row_order [expr {[[$macro(u_hist2) getBBox] xMax] < [[$macro(u_map) getBBox] xMin]}] "u_hist2 west of u_map"
  foreach column {0 1 2} {
    judge column_$column [expr {[[$macro(u_hist$column) getBBox] xMin] == [[$macro(u_coef$column) getBBox] xMin]}] \
      "u_coef$column under u_hist$column"
  }
  judge column_reorder [expr {[[$macro(u_reorder) getBBox] xMin] == [[$macro(u_phase) getBBox] xMin]}] "u_reorder under u_phase"
  judge flush_west [expr {[[$macro(u_hist0) getBBox] xMin] == [$core xMin]}] "u_hist0 on the west core edge"
  judge flush_east [expr {[[$macro(u_phase) getBBox] xMax] == [$core xMax]}] "u_phase on the east core edge"
  judge north_above_south [expr {[[$macro(u_hist0) getBBox] yMin] > [[$macro(u_coef0) getBBox] yMax]}] "band between the rows"
}

# Pins on their planned edges and layers
proc expand_bus {word} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
    return [list $word]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

proc check_pins {block corridor} {
  set die [$block getDieArea]
  set planned 0
  set wrong {}
  set order [open flow/pin_order.cfg]
  while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge layer
    foreach word [lrange $line 4 end] {
      foreach pin [expand_bus $word] {
        incr planned
        set term [$block findBTerm $pin]
        if {$term eq "NULL" || [llength [$term getBPins]] == 0} {
          lappend wrong "$pin missing"
          continue
        }
        set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
        set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" \
          : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
        set pin_layer [[$box getTechLayer] getName]
        if {$side ne $edge || $pin_layer ne $layer} {
          lappend wrong "$pin on $side $pin_layer"
        } elseif {$edge in {west east} && !([$box yMin] >= [$corridor yMin] && [$box yMax] <= [$corridor yMax])} {
          lappend wrong "$pin outside the corridor"
        }
      }
    }
  }
  close $order
  set signals 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  judge pin_sides [expr {[llength $wrong] == 0 && $planned == $signals}] \
    "$planned planned, $signals signal ports, misplaced: [lrange $wrong 0 4]"
}

# Routing layers in the settings, and supply pins on met5
proc check_layers {block} {
  judge signal_layers [expr {$::env(SIGNAL_LAYERS) eq "met1-met4"}] "signals on $::env(SIGNAL_LAYERS)"
  judge supply_layer [expr {$::env(SUPPLY_LAYER) eq "met5"}] "supply on $::env(SUPPLY_LAYER)"
  set high {}
  set supply_layers {}
  foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$term getSigType] in {POWER GROUND}} {
          lappend supply_layers $layer
        } elseif {[[$box getTechLayer] getRoutingLevel] > 4} {
          lappend high [$term getName]
        }
      }
    }
  }
  judge signal_pin_layers [expr {[llength $high] == 0}] "signal pins above met4: [lrange $high 0 4]"
  set supply_layers [lsort -unique $supply_layers]
  judge supply_pins [expr {$supply_layers eq $::env(SUPPLY_LAYER)}] "supply pins on $supply_layers"
}

# The corridor, its regions and the pipe's registers
proc find_region {block name} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    judge region_$name 0 "missing"
    return ""
  }
  judge region_$name [expr {[$region getRegionType] eq "EXCLUSIVE"}] [$region getRegionType]
  return [lindex [$region getBoundaries] 0]
}

proc check_corridor {block} {
  set die [$block getDieArea]
  set west [find_region $block soft_decision_west]
  set east [find_region $block soft_decision_east]
  # Before detailed placement a hard blockage holds the middle of the
  # corridor; detailed placement turns it into a region for the repeaters.
  set middle ""
  if {[$block findRegion soft_decision_middle] ne "NULL"} {
    set middle [find_region $block soft_decision_middle]
  } else {
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set middle [$blockage getBBox]
      }
    }
    judge corridor_blockage [expr {$middle ne ""}] "hard blockage between the two ends"
  }
  if {$west eq "" || $east eq "" || $middle eq ""} {
    return
  }
  set height [expr {[$west yMax] - [$west yMin]}]
  judge corridor_height [expr {$height >= 270000 && $height <= 290000}] "[microns $height] um"
  judge corridor_west [expr {[$west xMax] - [$die xMin] <= 150000}] "to [microns [$west xMax]] um"
  judge corridor_east [expr {[$die xMax] - [$east xMin] <= 150000}] "from [microns [$east xMin]] um"
  judge corridor_span [expr {[$middle xMin] == [$west xMax] && [$middle xMax] == [$east xMin] \
    && [$middle yMin] == [$west yMin] && [$middle yMax] == [$east yMax]}] "one band from west to east"

  # First stage fed by sdi ports, second stage driving sdo ports, traced
  # through buffers
  set stage1 {}
  set stage2 {}
  foreach inst [$block getInsts] {
    if {![string match u_sd_pipe/* [$inst getName]] || ![regexp {__s?e?df} [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [lsearch {D Q} [[$term getMTerm] getName]] < 0} continue
      set ports [ports_through $net [expr {[$term isInputSignal] ? "in" : "out"}] 4]
      if {[$term isInputSignal] && [lsearch -glob $ports sdi_*] >= 0} {
        lappend stage1 $inst
      }
      if {[$term isOutputSignal] && [lsearch -glob $ports sdo_*] >= 0} {
        lappend stage2 $inst
      }
    }
  }
  set stage1 [lsort -unique $stage1]
  set stage2 [lsort -unique $stage2]
  set far {}
  foreach inst $stage1 {
    if {[[$inst getBBox] xMax] - [$die xMin] > 150000} { lappend far [$inst getName] }
  }
  judge stage1_registers [expr {[llength $stage1] == 129 && [llength $far] == 0}] \
    "[llength $stage1] registers, beyond 150 um: [lrange $far 0 2]"
  set far {}
  foreach inst $stage2 {
    if {[$die xMax] - [[$inst getBBox] xMin] > 150000} { lappend far [$inst getName] }
  }
  judge stage2_registers [expr {[llength $stage2] == 129 && [llength $far] == 0}] \
    "[llength $stage2] registers, beyond 150 um: [lrange $far 0 2]"

  # Nothing but the pipe, its repeaters and taps in the corridor. Global
  # placement drops repair buffers anywhere, so cells are only judged once
  # detailed placement has legalized them.
  if {[$block findRegion soft_decision_middle] eq "NULL"} {
    puts "check: corridor_cells not judged before detailed placement"
    return
  }
  set corridor [odb::Rect]
  $corridor init [$west xMin] [$west yMin] [$east xMax] [$east yMax]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
    if {![inside [centre [$inst getBBox]] $corridor]} continue
    set group [$inst getGroup]
    if {$group eq "NULL" || ![string match soft_decision_* [$group getName]]} {
      lappend intruders [$inst getName]
    }
  }
  judge corridor_cells [expr {[llength $intruders] == 0}] "[llength $intruders] other cells: [lrange $intruders 0 2]"
}

# The port names that a net reaches through buffers, upstream or downstream
proc ports_through {net direction depth} {
  set names {}
  foreach term [$net getBTerms] {
    lappend names [$term getName]
  }
  # Only short buffer chains lead to a port; wide nets are not followed
  if {$depth == 0 || [llength [$net getITerms]] > 8} {
    return $names
  }
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![regexp {__(buf|clkbuf)_} [$master getName]]} continue
    if {($direction eq "in" && [$term isOutputSignal]) || ($direction eq "out" && [$term isInputSignal])} {
      foreach other [[$term getInst] getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [$other getSigType] eq "SIGNAL"} {
          lappend names {*}[ports_through [$other getNet] $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return $names
}

# Keep-outs: soft blockages in the SRAM channels and the two ECO boxes
proc check_keepouts {block} {
  set channels 0
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box getDX] == 60000} {
      incr channels
    } elseif {[$blockage getMaxDensity] == 50} {
      lappend boxes $box
    }
  }
  judge channel_blockages [expr {$channels == 5}] "$channels soft blockages over the 60 um channels"
  judge eco_boxes [expr {[llength $boxes] == 2}] "[llength $boxes] boxes at 50% density"

  # Find the registers that each box serves
  set fft {}
  set status {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_regfile/rate_error_flags* $name] || [string match u_regfile/reg_rdata* $name]} {
      lappend status $inst
    } elseif {[regexp {^u_fft/out_[iq]\\\[} $name]} {
      lappend fft $inst
    }
  }

  # Hold each box beside its registers
  # The box nearest the registers' centroid serves them, and that centroid
  # lies within 100 um of it.
  foreach {label insts} [list fft_output $fft status $status] {
    if {[llength $insts] == 0 || [llength $boxes] == 0} {
      judge eco_box_$label 0 "[llength $insts] registers, [llength $boxes] boxes"
      continue
    }
    set x 0
    set y 0
    foreach inst $insts {
      lassign [centre [$inst getBBox]] cx cy
      incr x $cx
      incr y $cy
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    set best ""
    foreach box $boxes {
      set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
    judge eco_box_$label [expr {$best_distance <= 100000}] [format "%d registers, centroid %.1f um from the box at %s, %.1f x %.1f um" \
      [llength $insts] [microns $best_distance] [lmap value [list [$best xMin] [$best yMin] [$best xMax] [$best yMax]] {microns $value}] \
      [microns [$best getDX]] [microns [$best getDY]]]
    check_box_clear $block $label $best
  }
}

# Keep a box clear of the SRAMs and their halos, the corridor, its regions,
# the SRAM channels and the core edge
# The tap stage cuts the rows 10 um around each SRAM, and that is the halo.
proc check_box_clear {block label box} {
  set halo 10000
  set hits {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    set dx [expr {min([$box xMax], [$macro xMax] + $halo) - max([$box xMin], [$macro xMin] - $halo)}]
    set dy [expr {min([$box yMax], [$macro yMax] + $halo) - max([$box yMin], [$macro yMin] - $halo)}]
    if {$dx > 0 && $dy > 0} {
      lappend hits [format "%s and its halo %.0f um2" [lindex [split [$inst getName] /] 0] [expr {$dx / 1000.0 * $dy / 1000.0}]]
    }
  }
  set shapes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] != 50} {
      lappend shapes "blockage" [$blockage getBBox]
    }
  }
  foreach region [$block getRegions] {
    foreach shape [$region getBoundaries] {
      lappend shapes "region [$region getName]" $shape
    }
  }
  foreach {kind shape} $shapes {
    if {[$box xMin] < [$shape xMax] && [$box xMax] > [$shape xMin] && [$box yMin] < [$shape yMax] && [$box yMax] > [$shape yMin]} {
      lappend hits [format "%s at %.1f %.1f" $kind [microns [$shape xMin]] [microns [$shape yMin]]]
    }
  }
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend hits "core edge"
  }
  judge eco_box_clear_$label [expr {[llength $hits] == 0}] "overlaps: [expr {[llength $hits] ? [join $hits {, }] : {none}}]"
}

# Scan: every flop is a scan flop
proc check_scan {block} {
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
      incr scan
    } elseif {[regexp {^sky130_fd_sc_hd__(e)?df} $master]} {
      lappend plain [$inst getName]
    }
  }
  judge scan_flops [expr {[llength $plain] == 0 && $scan > 0}] "$scan scan flops, [llength $plain] plain: [lrange $plain 0 2]"
}

# Trace a clock pin's net back to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$term getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# Loads of a net, seen through buffers and delay cells that repair adds
proc through_buffers {net} {
  set loads {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)_} [$master getName]]} {
      set output [[$term getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[through_buffers [$output getNet]]
      }
    } else {
      lappend loads $term
    }
  }
  return $loads
}

# Scan chains: eight, traced from scan_in through SCD to the scan_out gates
# Chains 0 to 6 hold clk_core flops and differ by at most 5%, chain 7 holds
# the pclk flops, every scan flop is on one chain with SCE on scan_en, and no
# chain ends on a synchronizer's first stage.
proc check_chains {block} {
  set on_chain [dict create]
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set members {}
    set clocks {}
    set end ""
    while {$net ne "NULL" && [llength $members] <= 10000} {
      set next "NULL"
      foreach term [through_buffers $net] {
        set pin [[$term getMTerm] getName]
        set inst [$term getInst]
        if {$pin eq "SCD"} {
          lappend members $inst
          dict set on_chain [$inst getName] $chain
          lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
          set output [$inst findITerm Q]
          set next [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        } elseif {$pin eq "B" && [string match "g_scan_out*" [$inst getName]]} {
          set end [$inst getName]
        }
      }
      if {$end ne ""} break
      set net $next
    }
    set wanted_clock [expr {$chain == 7 ? "pclk" : "clk_core"}]
    set clocks [lsort -unique $clocks]
    set last [expr {[llength $members] ? [[lindex $members end] getName] : ""}]
    judge chain_$chain [expr {[string map {\\ ""} $end] eq "g_scan_out\[$chain\].u_scan_out_gate" && $clocks eq $wanted_clock \
      && ![regexp {sync/stage1} $last]}] "[llength $members] flops on $clocks, ends at '$end' after '$last'"
    lappend lengths [llength $members]
  }
  set core [lrange $lengths 0 6]
  set longest [tcl::mathfunc::max {*}$core]
  set shortest [tcl::mathfunc::min {*}$core]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  judge chain_balance [expr {$longest > 0 && $spread <= 5.0}] [format "clk_core chains %d to %d flops, %.1f%% apart" $shortest $longest $spread]
  set missing {}
  set loose {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![[$inst getMaster] isSequential]} continue
    if {![dict exists $on_chain [$inst getName]]} { lappend missing [$inst getName] }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [clock_port $enable] ne "scan_en"} { lappend loose [$inst getName] }
  }
  judge chain_cover [expr {[llength $missing] == 0}] "[dict size $on_chain] flops on chains, [llength $missing] off: [lrange $missing 0 2]"
  judge chain_enable [expr {[llength $loose] == 0}] "[llength $loose] scan flops without scan_en: [lrange $loose 0 2]"
}

# Run every check on one database
proc check_all {block} {
  check_outline $block
  check_macros $block
  set west [[$block findRegion soft_decision_west] getBoundaries]
  set east [[$block findRegion soft_decision_east] getBoundaries]
  set corridor [odb::Rect]
  $corridor init [[lindex $west 0] xMin] [[lindex $west 0] yMin] [[lindex $east 0] xMax] [[lindex $east 0] yMax]
  check_pins $block $corridor
  check_layers $block
  check_corridor $block
  check_keepouts $block
  check_scan $block
  check_chains $block
}

set placed_db $::env(CHECK_DB)
puts "check: floorplan figure from [file join [file dirname $placed_db] 2_2_floorplan.odb]"
check_utilization [open_block [file join [file dirname $placed_db] 2_2_floorplan.odb]]
puts "check: placed database $placed_db"
set block [open_block $placed_db]
check_all $block

# Self-test: one SRAM moved by 1.6 um in memory must fail the macro checks
if {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)} {
  set passed_before [expr {$failures == 0}]
  set failures 0
  foreach inst [$block getInsts] {
    if {[string match u_hist1/* [$inst getName]] && [[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 1600}] $y
      $inst setPlacementStatus FIRM
      puts "check: self-test moved [$inst getName] east by 1.6 um"
    }
  }
  check_macros $block
  set caught [expr {$failures > 0}]
  puts "check: self-test [expr {$caught ? "caught" : "missed"}] the moved SRAM with $failures failures"

  # Cut chain 3 after its tenth flop, in memory
  set failures 0
  set net [$block findNet "scan_in\[3\]"]
  for {set step 0} {$step < 10} {incr step} {
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SCD"} {
        set net [[[$term getInst] findITerm Q] getNet]
        break
      }
    }
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SCD"} {
      puts "check: self-test cut chain 3 at [[$term getInst] getName]/SCD"
      $term disconnect
      break
    }
  }
  check_chains $block
  puts "check: self-test [expr {$failures > 0 ? "caught" : "missed"}] the cut chain with $failures failures"
  set caught [expr {$caught && $failures > 0}]

  # Grow the FFT-output box 100 um north and move the status box onto
  # u_hist2, in memory
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 50} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach inst [$block getInsts] {
    if {[string match u_hist2/* [$inst getName]] && [[$inst getMaster] isBlock]} {
      set hist2 [$inst getBBox]
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 > [$hist2 xMax]} {
      set y1 [expr {$y1 + 100000}]
      puts "check: self-test grew the box at [microns $x0] [microns $y0] north to [microns $y1] um"
    } else {
      set width [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      set x0 [expr {([$hist2 xMin] + [$hist2 xMax] - $width) / 2}]
      set y0 [expr {[$hist2 yMax] - $height / 2}]
      set x1 [expr {$x0 + $width}]
      set y1 [expr {$y0 + $height}]
      puts "check: self-test moved the box at [microns [lindex $box 0]] [microns [lindex $box 1]] to [microns $x0] [microns $y0], half over u_hist2"
    }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity 50
  }
  set failures 0
  set failed {}
  check_keepouts $block
  set boxes_caught [expr {"eco_box_clear_fft_output" in $failed && "eco_box_clear_status" in $failed}]
  puts "check: self-test [expr {$boxes_caught ? "caught" : "missed"}] the boxes over the SRAMs with $failures failures: $failed"
  set caught [expr {$caught && $boxes_caught}]
  if {$passed_before && $caught} {
    puts "check_floorplan: SELF-TEST PASS"
    exit 0
  }
  puts "check_floorplan: SELF-TEST FAIL"
  exit 1
}

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
