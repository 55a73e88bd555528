# Keep an ECO's new wire off met4
#
# ECO 3 is a metal-only revision that keeps met4 and the vias above met3 as
# ECO 2 left them, so it can rewire only nets without wire there (design
# review rows R2 and T2). ECO 1 and ECO 2 give met4 no capacity for their
# changed nets' guides, but the detailed route still leaves some of them on
# met4, and moves neighbours there too: in run r17, ECO 1's route put 26 of
# its changed nets and one neighbour (u_fft/u_butterfly5/_0049_) on met4,
# among them u_fft/last_re[19] and [21], which ECO 3 taps, and ECO 3's layout
# stopped. ECO 2 put two of its changed nets there.
#
# eco_route_low routes again on met1 to met3 each net that has wire on a held
# layer now and had none in the record BEFORE (held_wiring_nets of the start
# database), as ECO 3 routes its own nets: its wire is taken off, it is guided
# in one box on li1 to met3, every other net's guides are set aside, and the
# detailed route runs with met3 as its top signal layer. A net with a pin on
# a held layer (an SRAM pin or a port) or a clock net is left as it is. The
# other nets' guides are put back afterwards, since the next revision's
# incremental global route reads them. The revision stops when such a net
# remains after ROUNDS rounds or a round leaves a violation.
#
# The detailed route takes its top layer from the first detailed_route of a
# session and keeps it: in one session with ECO 1's route at met4, the low
# route with met3 set left 4 of 28 nets on met4 after three rounds, while a
# session of its own on run r17's ECO 1 database routed all 27 on met1 to met3
# in one round with no violation left (probes). So each revision's script
# hands its routed database to a session of its own (flow/eco_finish.tcl),
# whose first detailed route is this one. Needs
# set_global_routing_layer_adjustment met4 1.0 in force.

set eco_held_layers {met4 met5 via3 via4}

# Names of the vias with a shape on a held layer
proc eco_held_vias {} {
  global eco_held_layers
  set vias {}
  foreach via [[ord::get_db_tech] getVias] {
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] in $eco_held_layers} {
        lappend vias [$via getName]
        break
      }
    }
  }
  return $vias
}

# Nets with wire on a held layer, as a dict of name to 1
proc held_wiring_nets {} {
  global eco_held_layers
  set vias [eco_held_vias]
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {($opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
           && [[$decoder getLayer] getName] in $eco_held_layers)
          || ($opcode == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getName] in $vias)} {
        dict set found [$net getName] 1
        break
      }
    }
  }
  return $found
}

# Whether a net has a pin with a shape on a held layer
proc pin_on_held_layer {net} {
  global eco_held_layers
  foreach term [$net getITerms] {
    foreach geometry [$term getGeometries] {
      if {[[lindex $geometry 0] getName] in $eco_held_layers} { return 1 }
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Nets that gained wire on a held layer since the record BEFORE
proc nets_raised {before} {
  set block [ord::get_db_block]
  set names {}
  foreach name [dict keys [held_wiring_nets]] {
    if {[dict exists $before $name]} continue
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || [pin_on_held_layer $net]} continue
    lappend names $name
  }
  return [lsort $names]
}

# Route NAMES again on met1 to met3, with every other wire left as it is
proc route_low_nets {tag names report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  global_route -start_incremental -allow_congestion
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion

  # Set the other nets' guides aside
  set kept [dict create]
  foreach net [$block getNets] {
    if {[$net getName] in $names} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] > 0} {
      dict set kept [$net getName] $guides
      $net clearGuides
    }
  }

  # Guide each net in one box on li1 to met3
  # The global route still gave such nets guides on met4, with its capacity
  # taken, and the detailed route follows a guide on met4 (probe on run r17's
  # ECO 1: 27 of 28 nets came back on met4). Each net gets the box of its
  # cells, widened by one global-route cell on each side, on li1 to met3, as
  # ECO 3 guides its critical nets.
  set grid [expr {69 * [$block getDbUnitsPerMicron] / 10}]
  foreach name $names {
    set net [$block findNet $name]
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    set x0 [expr {int(floor($x0 / $grid) - 1) * $grid}]; set y0 [expr {int(floor($y0 / $grid) - 1) * $grid}]
    set x1 [expr {int(ceil($x1 / $grid) + 1) * $grid}]; set y1 [expr {int(ceil($y1 / $grid) + 1) * $grid}]
    $net clearGuides
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    foreach {layer via} {li1 met1 met1 met1 met1 met2 met2 met2 met2 met3 met3 met3} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
    }
  }

  set_routing_layers -signal met1-met3 -clock met3-met4
  detailed_route -output_drc $report -verbose 1
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4

  # Put the other nets' guides back
  dict for {name guides} $kept {
    set net [$block findNet $name]
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested jumper term
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      set copy [odb::dbGuide_create $net $layer $via $rect $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $term
    }
  }

  set violations [exec sh -c "grep -c 'violation type' $report || true"]
  if {$violations > 0} {
    error "$tag: the route on met1 to met3 left $violations violations, see $report"
  }
}

proc eco_route_low {tag before eco_dir rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set raised [nets_raised $before]
    puts "$tag: low route round $round: [llength $raised] nets gained wire on met4 or a via above met3: [lrange $raised 0 29]"
    if {[llength $raised] == 0} { return }
    route_low_nets $tag $raised $eco_dir/${tag}_low_drc.rpt
  }
  set raised [nets_raised $before]
  if {[llength $raised] > 0} {
    error "$tag: after $rounds low route rounds, [llength $raised] nets still have new wire on met4 or a via above met3: $raised"
  }
}

# Antenna repair after the low route
# A net routed on met1 to met3 can break the antenna rule where its met4 hop
# did not (ECO 2 on run r17's ECO 1: u_regfile/eco2_net_7 at
# eco2_repeater_15/A, met2 side area 709.8 against 400, probe). The global
# router's repair_antennas stopped with a segmentation fault in
# grt::GlobalRouter::mergeSegments on the box guides of that session (probe),
# so each round places a diode_2 itself: at the first pin that
# check_antennas names on each net over the rule, legalized with every other
# cell locked, joined to the net, and the net routed again on met1 to met3.
# The revision fails when a net is still over the rule after ROUNDS rounds.
# Needs eco_antenna_nets (flow/eco_antenna.tcl).
proc place_low_diode {tag net pin_inst index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diode [odb::dbInst_create $block $master ${tag}_low_diode_$index]
  lassign [$pin_inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ne $diode && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  [$diode findITerm DIODE] connect $net
  global_connect
  lassign [$diode getLocation] dx dy
  puts [format "%s: %s joins %s at %.2f %.2f, %.2f um from %s" $tag [$diode getName] [$net getName] \
    [expr {$dx / 1000.0}] [expr {$dy / 1000.0}] [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}] [$pin_inst getName]]
}

proc eco_repair_antennas_low {tag eco_dir rounds} {
  set block [ord::get_db_block]
  set report $eco_dir/${tag}_antenna.rpt
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [eco_antenna_nets $report]
    puts "$tag: low antenna round $round: [llength $over] nets over the rule: [lrange $over 0 9]"
    if {[llength $over] == 0} { return }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set first [dict create]
    set current ""
    foreach line [split $text "\n"] {
      if {[regexp {^Net: (\S+)} $line -> name]} { set current $name }
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin] && $current ne "" && ![dict exists $first $current]} {
        dict set first $current $pin
      }
    }
    foreach name $over {
      if {![dict exists $first $name]} {
        error "$tag: the antenna report names no pin of $name"
      }
      set pin [dict get $first $name]
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "$tag: no instance for the antenna pin $pin"
      }
      incr index
      place_low_diode $tag [$block findNet $name] $inst $index
    }
    route_low_nets $tag $over $eco_dir/${tag}_low_antenna_drc.rpt
  }
  set left [eco_antenna_nets $report]
  if {[llength $left] > 0} {
    error "$tag: [llength $left] nets over the antenna rule after $rounds rounds on met1 to met3: [lrange $left 0 9]"
  }
}
