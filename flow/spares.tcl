# Spare-cell fabric

read_db $::env(FLOW_DIR)/3_place_gp.odb
source flow/clock_root.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Cluster contents
# Every cluster holds the gates, drives and diodes below and one tie cell
# that all its inputs share. The clusters beside the FFT output registers and
# the register file's CTRL bits hold the gates twice over, and a cluster that
# is the nearest of fewer than 40 registers holds the small set.
set gate_mix {
  inv     sky130_fd_sc_hd__inv_2   2
  nand2   sky130_fd_sc_hd__nand2_2 2
  nor2    sky130_fd_sc_hd__nor2_2  2
  and2    sky130_fd_sc_hd__and2_2  1
  a21o    sky130_fd_sc_hd__a21o_2  1
  a21oi   sky130_fd_sc_hd__a21oi_2 1
  o21ai   sky130_fd_sc_hd__o21ai_2 1
  xor2    sky130_fd_sc_hd__xor2_2  1
  mux2    sky130_fd_sc_hd__mux2_2  1
}
set small_mix {
  inv     sky130_fd_sc_hd__inv_2   2
  nand2   sky130_fd_sc_hd__nand2_2 1
  nor2    sky130_fd_sc_hd__nor2_2  1
  a21o    sky130_fd_sc_hd__a21o_2  1
  mux2    sky130_fd_sc_hd__mux2_2  1
}
set drive_mix {
  buf4    sky130_fd_sc_hd__buf_4   1
  buf8    sky130_fd_sc_hd__buf_8   1
  diode   sky130_fd_sc_hd__diode_2 2
}
set small_drive_mix {
  buf4    sky130_fd_sc_hd__buf_4   1
  diode   sky130_fd_sc_hd__diode_2 2
}
set small_cluster 40
set flop_master sky130_fd_sc_hd__sdfrbp_1
set tie_master sky130_fd_sc_hd__conb_1

# Reach and spacing
# Every register must lie within 250 um (Manhattan, cell centres) of a spare
# flop on its own clock. The clusters are chosen to cover 200 um, so that
# legalization can spread a cluster by 50 um without breaking the reach.
set reach [expr {200 * $dbu}]
set grid_step [expr {10 * $dbu}]
set spacing [expr {100 * $dbu}]
set cluster_width [expr {40 * $dbu}]
set cluster_rows 6
set cluster_height [expr {$cluster_rows * $row_height}]
set clearance [expr {10 * $dbu}]
set registers_per_flop 150

# Keep-outs
# Macros with their halo, the corridor's stage regions and leg, the channels
# between the SRAMs and the ECO boxes stay clear of spares.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_of_keepouts {x y} {
  global keepouts cluster_width cluster_height clearance core
  set x0 [expr {$x - $cluster_width / 2 - $clearance}]
  set x1 [expr {$x + $cluster_width / 2 + $clearance}]
  set y0 [expr {$y - $cluster_height / 2 - $clearance}]
  set y1 [expr {$y + $cluster_height / 2 + $clearance}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

# Registers by clock
set registers [dict create clk_core {} pclk {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set root [clock_root [$clock_pin getNet]]
  if {$root ni {clk_core pclk}} {
    error "spares: [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  dict lappend registers $root [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {clock list} $registers {
  puts "spares: [llength $list] registers on $clock"
}

# Candidate centres on a grid
set candidates {}
for {set x [expr {[$core xMin] + $grid_step / 2}]} {$x < [$core xMax]} {incr x $grid_step} {
  for {set y [expr {[$core yMin] + $grid_step / 2}]} {$y < [$core yMax]} {incr y $grid_step} {
    if {[clear_of_keepouts $x $y]} { lappend candidates [list $x $y] }
  }
}
puts "spares: [llength $candidates] candidate cluster sites"

# Registers each candidate reaches
# Registers are binned by the reach, so that a candidate looks at nine bins.
proc reached {clock} {
  global registers candidates reach
  set bins [dict create]
  set index 0
  foreach register [dict get $registers $clock] {
    lassign $register name x y
    dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] $index
    incr index
  }
  set result {}
  foreach candidate $candidates {
    lassign $candidate cx cy
    set bx [expr {$cx / $reach}]
    set by [expr {$cy / $reach}]
    set hits {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$bx + $dx}],[expr {$by + $dy}]
        if {![dict exists $bins $key]} continue
        foreach index [dict get $bins $key] {
          lassign [lindex [dict get $registers $clock] $index] name x y
          if {abs($x - $cx) + abs($y - $cy) <= $reach} { lappend hits $index }
        }
      }
    }
    lappend result $hits
  }
  return $result
}

# Cover the registers of one clock
# Lazy greedy cover: the site that reaches the most registers not yet
# reached is taken, a site already taken for another clock winning ties,
# and a site within 100 um of one already chosen only as a last resort.
# Counts only fall, so a site whose fresh count still heads the list is the
# best. A register that no site reaches stops the stage.
proc cover {clock taken} {
  global registers
  set reach_lists [reached $clock]
  set open [dict create]
  for {set index 0} {$index < [llength [dict get $registers $clock]]} {incr index} { dict set open $index 1 }
  proc score {hits candidate} {
    upvar open open taken taken chosen chosen
    global candidates spacing
    set count 0
    foreach index $hits {
      if {[dict exists $open $index]} { incr count }
    }
    if {$count > 0 && [lsearch -exact -integer $taken $candidate] >= 0} {
      set count [expr {$count + 0.5}]
    }
    lassign [lindex $candidates $candidate] x y
    foreach site $chosen {
      lassign [lindex $candidates $site] sx sy
      if {abs($x - $sx) + abs($y - $sy) < $spacing} {
        set count [expr {$count / 1000.0}]
        break
      }
    }
    return $count
  }
  set chosen {}
  set queue {}
  set candidate 0
  foreach hits $reach_lists {
    set count [score $hits $candidate]
    if {$count > 0} { lappend queue [list $count $candidate] }
    incr candidate
  }
  set queue [lsort -real -decreasing -index 0 [lsort -integer -index 1 $queue]]
  while {[dict size $open] > 0} {
    if {[llength $queue] == 0} {
      set names [lmap index [dict keys $open] {lindex [dict get $registers $clock] $index 0}]
      foreach index [lrange [dict keys $open] 0 9] { puts "spares: unreached [lindex [dict get $registers $clock] $index]" }
      error "spares: no cluster site reaches [llength $names] $clock registers, for example [lindex $names 0]"
    }
    lassign [lindex $queue 0] old candidate
    set count [score [lindex $reach_lists $candidate] $candidate]
    set next [expr {[llength $queue] > 1 ? [lindex $queue 1 0] : 0}]
    if {$count >= $next && $count > 0} {
      foreach index [lindex $reach_lists $candidate] { dict unset open $index }
      lappend chosen $candidate
      set queue [lrange $queue 1 end]
      continue
    }
    set queue [lrange $queue 1 end]
    if {$count > 0} {
      set position 0
      foreach item $queue {
        if {[lindex $item 0] < $count} break
        incr position
      }
      set queue [linsert $queue $position [list $count $candidate]]
    }
  }

  # Drop sites whose registers all lie within reach of other sites, the
  # latest chosen first
  set reach_count [dict create]
  foreach site $chosen {
    foreach index [lindex $reach_lists $site] { dict incr reach_count $index }
  }
  foreach site [lreverse $chosen] {
    set needed 0
    foreach index [lindex $reach_lists $site] {
      if {[dict get $reach_count $index] == 1} { set needed 1; break }
    }
    if {$needed} continue
    foreach index [lindex $reach_lists $site] { dict incr reach_count $index -1 }
    set chosen [lsearch -all -inline -not -exact -integer $chosen $site]
  }
  return $chosen
}

set core_sites [cover clk_core {}]
set pclk_sites [cover pclk $core_sites]

# Nearest site of a list
proc nearest_site {x y site_list} {
  global candidates
  set best ""
  set best_distance 0
  foreach site $site_list {
    lassign [lindex $candidates $site] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  return $best
}

# Split crowded clusters
# Where a cluster is the nearest of more than 250 clk_core registers, a site
# at least 60 um from every other takes over as many of them as it can, so
# that the fabric is densest where the registers are.
proc served_by {site_list} {
  global registers
  set served [dict create]
  foreach register [dict get $registers clk_core] {
    lassign $register name x y
    dict lappend served [nearest_site $x $y $site_list] [list $x $y]
  }
  return $served
}

while 1 {
  set served [served_by $core_sites]
  set crowded ""
  set most 250
  dict for {site members} $served {
    if {[llength $members] > $most} {
      set crowded $site
      set most [llength $members]
    }
  }
  if {$crowded eq ""} break
  lassign [lindex $candidates $crowded] cx cy
  set best ""
  set best_count 0
  set candidate 0
  foreach position $candidates {
    lassign $position x y
    set count 0
    if {abs($x - $cx) + abs($y - $cy) <= 2 * $reach} {
      set near 0
      foreach site $core_sites {
        lassign [lindex $candidates $site] sx sy
        if {abs($x - $sx) + abs($y - $sy) < 60 * $dbu} { set near 1; break }
      }
      if {!$near} {
        foreach member [dict get $served $crowded] {
          lassign $member mx my
          if {abs($mx - $x) + abs($my - $y) < abs($mx - $cx) + abs($my - $cy)} { incr count }
        }
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
    incr candidate
  }
  if {$best eq "" || $best_count < 50} break
  lappend core_sites $best
}
set sites [lsort -integer -unique [concat $core_sites $pclk_sites]]
puts "spares: [llength $core_sites] clusters cover clk_core, [llength $pclk_sites] cover pclk, [llength $sites] in all"

# Rich clusters
# A cluster of its own stands at the nearest clear site to each ECO box,
# beside the FFT output registers and the register file. A later metal
# change there rewires the earlier ECOs' cells, and the scaling step's
# slack leaves no room for a long detour to a spare.
set rich_sites {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} continue
  set box [$blockage getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2}]
  set by [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  set candidate 0
  foreach position $candidates {
    lassign $position x y
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
    incr candidate
  }
  lappend rich_sites $best
  if {[lsearch -exact -integer $core_sites $best] < 0} { lappend core_sites $best }
  puts [format "spares: rich cluster %.1f um from the ECO box at %.1f %.1f um" \
    [expr {$best_distance / double($dbu)}] [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
}
set rich_sites [lsort -integer -unique $rich_sites]
set sites [lsort -integer -unique [concat $core_sites $pclk_sites]]

# Spare flops of each cluster
# Each register counts towards its nearest cluster of its clock, and a
# cluster gets one flop for each 150 such registers, two at least.
set flop_counts [dict create]
set served_counts [dict create]
foreach {clock site_list} [list clk_core $core_sites pclk $pclk_sites] {
  set served [dict create]
  foreach register [dict get $registers $clock] {
    lassign $register name x y
    dict incr served [nearest_site $x $y $site_list]
  }
  foreach site $site_list {
    set count 0
    if {[dict exists $served $site]} { set count [dict get $served $site] }
    dict set served_counts $site $clock $count
    set flops [expr {max(2, ($count + $registers_per_flop - 1) / $registers_per_flop)}]
    dict set flop_counts $site $clock $flops
  }
}

# Place a cluster's cells
# Cells fill the cluster's rows from the west edge, and detailed placement
# legalizes them among the logic.
proc row_at {y} {
  global rows
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} { set best $row }
  }
  return $best
}

proc place_cluster {cells cx cy} {
  global cluster_width cluster_rows row_height site_width
  set row_index 0
  set x0 [expr {$cx - $cluster_width / 2}]
  set x $x0
  set y0 [expr {$cy - $cluster_rows * $row_height / 2}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $cluster_width} {
      incr row_index
      set x $x0
    }
    set row [row_at [expr {$y0 + ($row_index % $cluster_rows) * $row_height}]]
    set x [expr {$x - ($x - [[$row getBBox] xMin]) % $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr x $width
  }
}

# Create the clusters
set power [$block findNet VPWR]
set ground [$block findNet VGND]
set clock_nets [dict create clk_core [[$block findBTerm clk_core] getNet] pclk [[$block findBTerm pclk] getNet]]
set report [open $::env(REPORTS)/3_spare_cells.txt w]
puts $report "# Spare cells of the placed database: cluster, centre x and y in um, clock:flops:registers served for each clock, cells (generated by flow/spares.tcl)"
set cluster 0
set totals [dict create]
foreach site $sites {
  lassign [lindex $candidates $site] cx cy
  set prefix [format spare_c%02d $cluster]
  set cells {}

  # Tie cell and its two nets
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm HI] connect $high
  [$tie findITerm LO] connect $low
  lappend cells $tie

  # Gates, drives and diodes
  set served 0
  dict for {clock count} [dict get $served_counts $site] { incr served $count }
  if {[lsearch -exact -integer $rich_sites $site] >= 0} {
    set mixes [list $gate_mix 2 $drive_mix 1]
  } elseif {$served < $small_cluster} {
    set mixes [list $small_mix 1 $small_drive_mix 1]
  } else {
    set mixes [list $gate_mix 1 $drive_mix 1]
  }
  foreach {mix times} $mixes {
    foreach {function master count} $mix {
      for {set index 0} {$index < $count * $times} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${function}_$index]
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} { $term connect $low }
        }
        lappend cells $inst
      }
    }
  }

  # Flops on their clock
  set clocks {}
  dict for {clock flops} [dict get $flop_counts $site] {
    lappend clocks $clock:$flops:[dict get $served_counts $site $clock]
    for {set index 0} {$index < $flops} {incr index} {
      set name [expr {$clock eq "pclk" ? "${prefix}_pclk_flop_$index" : "${prefix}_flop_$index"}]
      set inst [odb::dbInst_create $block [$db findMaster $flop_master] $name]
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      [$inst findITerm D] connect $low
      [$inst findITerm RESET_B] connect $high
      lappend cells $inst
    }
  }

  # Supplies, then hold the ties and gates
  foreach inst $cells {
    foreach term [$inst getITerms] {
      switch [[$term getMTerm] getName] {
        VPWR - VPB { $term connect $power }
        VGND - VNB { $term connect $ground }
      }
    }
    if {[$inst getMaster] ne [$db findMaster $flop_master]} { $inst setDoNotTouch 1 }
    dict incr totals [[$inst getMaster] getName]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  place_cluster $cells $cx $cy

  puts $report [format "%s %.1f %.1f %s %s" $prefix [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
    [join $clocks ,] [join [lmap inst $cells {$inst getName}] " "]]
  incr cluster
}
close $report

set total 0
dict for {master count} $totals {
  puts "spares: $count $master"
  incr total $count
}
puts "spares: $total spare cells in $cluster clusters, [llength $rich_sites] of them rich"
write_db $::env(FLOW_DIR)/3_place_spares.odb
