# Track count of the soft-decision corridor
#
# The specification (Floorplan, Soft-decision corridor) keeps at least 129
# met3 tracks free for the bus at every vertical cut line through the band,
# and has the bus run on met3 from stage to stage. This check counts the
# tracks on a placed or routed database:
#
# - the band is the corridor's height, and the cut lines run through its
#   middle part, from the east edge of the first register stage's region to
#   the west edge of the second's, where the bus has to run straight
# - a met3 track is taken at a cut line where a supply shape on met3 (a
#   strap or a via stack's met3 pad) or a macro covers the cut line within
#   a wire width and spacing of the track, or where a signal net other than
#   the bus has a met3 wire on the track across the cut line
# - a bus net is one that the trace from an sdi port reaches through
#   buffers and the pipe's flip-flops (u_sd_pipe, D to Q)
#
# It passes when every cut line keeps 129 tracks or more and, on a routed
# database, when at least 90% of the bus's horizontal wire between the
# first and the last cut line lies on met3. A placed database has no wire
# to judge, so only its tracks are judged. The self-test (CHECK_SELF_TEST=1)
# adds to the database in memory a supply shape on met3 at the worst cut
# line, over one free track more than the margin, and then takes the bus's
# met3 wire as met1; each must fail. Wires are counted at the layer's own
# width; a net with a wider non-default rule is counted as if it had the
# default.

set bus_nets_needed 129
set met3_share_needed 0.9

proc fail {message} {
  puts "check_corridor_tracks: FAIL, $message"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail "no database (CHECK_DB)"
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHECK_DB)
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set met3 [$tech findLayer met3]
if {$met3 eq "NULL" || [$met3 getDirection] ne "HORIZONTAL"} {
  fail "met3 is missing or not horizontal"
}
set reach [expr {[$met3 getWidth] / 2 + [$met3 getWidth] / 2 + [$met3 getSpacing]}]

# The band and the cut lines
set regions {}
foreach name {soft_decision_west soft_decision_east} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    fail "region $name is missing"
  }
  lappend regions [lindex [$region getBoundaries] 0]
}
lassign $regions west east
set band_y0 [$west yMin]
set band_y1 [$west yMax]
set cut_x0 [$west xMax]
set cut_x1 [$east xMin]
if {$cut_x1 <= $cut_x0 || [$east yMin] != $band_y0 || [$east yMax] != $band_y1} {
  fail "the corridor's regions do not form one band"
}

# met3 tracks whose wire lies inside the band
set grid [$block findTrackGrid $met3]
if {$grid eq "NULL"} {
  fail "no met3 track grid"
}
set half [expr {[$met3 getWidth] / 2}]
set tracks {}
foreach y [$grid getGridY] {
  if {$y - $half >= $band_y0 && $y + $half <= $band_y1} {
    lappend tracks $y
  }
}
set track_count [llength $tracks]
if {$track_count == 0} {
  fail "no met3 track in the band"
}
set first_track [lindex $tracks 0]
set pitch [expr {([lindex $tracks end] - $first_track) / max(1, $track_count - 1)}]

# The indexes of the tracks that a shape from y0 to y1 takes
proc tracks_taken {y0 y1} {
  global tracks first_track pitch reach track_count
  set low [expr {max(0, int(floor(double($y0 - $reach - $first_track) / $pitch)))}]
  set high [expr {min($track_count - 1, int(ceil(double($y1 + $reach - $first_track) / $pitch)))}]
  set taken {}
  for {set index $low} {$index <= $high} {incr index} {
    set y [lindex $tracks $index]
    if {$y0 < $y + $reach && $y1 > $y - $reach} {
      lappend taken $index
    }
  }
  return $taken
}

# Intervals taken on each track, by kind
array set taken_supply {}
array set taken_other {}
array set taken_bus {}
proc take {kind x0 x1 y0 y1} {
  global cut_x0 cut_x1 band_y0 band_y1 reach
  upvar #0 taken_$kind taken
  if {$x1 < $cut_x0 || $x0 > $cut_x1 || $y1 < $band_y0 - $reach || $y0 > $band_y1 + $reach} {
    return
  }
  foreach index [tracks_taken $y0 $y1] {
    lappend taken($index) [list [expr {max($x0, $cut_x0)}] [expr {min($x1, $cut_x1)}]]
  }
}

# Supply shapes on met3: wires and the met3 boxes of vias
proc collect_supply {} {
  global block band_y0 band_y1 reach met3 supply_shapes taken_supply
  array unset taken_supply
  set supply_shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] < $band_y0 - $reach || [$box yMin] > $band_y1 + $reach} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {$via eq "NULL"} {
            fail "a via of [$net getName] has no definition"
          }
          lassign [$box getViaXY] vx vy
          foreach part [$via getBoxes] {
            if {[$part getTechLayer] ne $met3} continue
            take supply [expr {$vx + [$part xMin]}] [expr {$vx + [$part xMax]}] \
              [expr {$vy + [$part yMin]}] [expr {$vy + [$part yMax]}]
            incr supply_shapes
          }
        } elseif {[$box getTechLayer] eq $met3} {
          take supply [$box xMin] [$box xMax] [$box yMin] [$box yMax]
          incr supply_shapes
        }
      }
    }
  }

  # Macros in the band take every track they cover
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    take supply [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }
}
collect_supply

# The bus nets, traced from the sdi ports through buffers and the pipe's
# flip-flops (u_sd_pipe, D to Q) to the sdo ports
set bus {}
set front {}
foreach term [$block getBTerms] {
  if {[string match sdi_* [$term getName]]} {
    lappend front [$term getNet]
  }
}
set sdo_reached 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $bus [$net getName]]} continue
    dict set bus [$net getName] 1
    foreach term [$net getBTerms] {
      if {[string match sdo_* [$term getName]]} {
        incr sdo_reached
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      set output ""
      if {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
        set output X
      } elseif {$pin eq "D" && [regexp {__s?e?df} $master] && [string match u_sd_pipe/* [$inst getName]]} {
        set output Q
      }
      if {$output eq ""} continue
      set out_term [$inst findITerm $output]
      if {$out_term ne "NULL" && [$out_term getNet] ne "NULL"} {
        lappend next [$out_term getNet]
      }
    }
  }
  set front $next
}
puts "check_corridor_tracks: the trace from the sdi ports reaches $sdo_reached sdo ports"
if {$sdo_reached < $bus_nets_needed} {
  fail "the trace reached $sdo_reached sdo ports, fewer than $bus_nets_needed"
}
if {[dict size $bus] < $bus_nets_needed} {
  fail "[dict size $bus] bus nets found, fewer than $bus_nets_needed"
}

# Signal wires on met3, horizontal, in the band
set routed_nets 0
array set bus_runs {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set kind [expr {[dict exists $bus [$net getName]] ? "bus" : "other"}]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      lassign [$decoder getPoint] x y
      if {$previous ne ""} {
        lassign $previous px py player
        if {$player eq $layer && $py == $y && $px != $x} {
          if {$layer eq $met3} {
            take $kind [expr {min($px, $x) - $half}] [expr {max($px, $x) + $half}] [expr {$y - $half}] [expr {$y + $half}]
          }
          if {$kind eq "bus" && $y >= $band_y0 && $y <= $band_y1} {
            lappend bus_runs([$layer getName]) [list [expr {min($px, $x)}] [expr {max($px, $x)}] [$net getName]]
          }
        }
      }
      set previous [list $x $y $layer]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {$previous ne ""} {
        lset previous 2 [$decoder getLayer]
      }
    } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION \
      || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set previous ""
    }
  }
}

# Sweep the cut lines
# Each track's intervals are merged first. A track counts as taken at x
# while x lies in one of its merged intervals, ends included. Returns the
# largest number of taken tracks and the first x where it occurs.
proc merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

proc most_taken {kinds} {
  global track_count cut_x0
  set events {}
  for {set index 0} {$index < $track_count} {incr index} {
    set intervals {}
    foreach kind $kinds {
      upvar #0 taken_$kind taken
      if {[info exists taken($index)]} {
        lappend intervals {*}$taken($index)
      }
    }
    foreach interval [merge $intervals] {
      lassign $interval x0 x1
      lappend events [list $x0 0 1] [list $x1 1 -1]
    }
  }
  set count 0
  set most 0
  set where $cut_x0
  foreach event [lsort -integer -index 0 [lsort -integer -index 1 $events]] {
    lassign $event x order step
    incr count $step
    if {$count > $most} {
      set most $count
      set where $x
    }
  }
  return [list $most $where]
}

# Bus nets with a horizontal wire across a cut line, on each layer
proc bus_across {x} {
  global bus_runs
  set counts {}
  set all {}
  foreach layer [lsort [array names bus_runs]] {
    set nets {}
    foreach run $bus_runs($layer) {
      lassign $run x0 x1 name
      if {$x >= $x0 && $x <= $x1} {
        dict set nets $name 1
        dict set all $name 1
      }
    }
    lappend counts "[dict size $nets] on $layer"
  }
  return "[dict size $all] bus nets ([join $counts {, }])"
}

# Length of the bus nets' horizontal wires in the band, between the first
# and the last cut line, in um on each layer
proc bus_lengths {} {
  global bus_runs cut_x0 cut_x1 dbu
  set lengths {}
  foreach layer [lsort [array names bus_runs]] {
    set total 0
    foreach run $bus_runs($layer) {
      lassign $run x0 x1
      set x0 [expr {max($x0, $cut_x0)}]
      set x1 [expr {min($x1, $cut_x1)}]
      if {$x1 > $x0} {
        incr total [expr {$x1 - $x0}]
      }
    }
    dict set lengths $layer [expr {double($total) / $dbu}]
  }
  return $lengths
}

# Report the bus's wire per layer and return its share on met3
proc judge_layers {label} {
  global met3_share_needed
  set lengths [bus_lengths]
  set total 0.0
  set parts {}
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
    lappend parts [format "%.0f um on %s" $length $layer]
  }
  set met3_length [expr {[dict exists $lengths met3] ? [dict get $lengths met3] : 0.0}]
  set share [expr {$total > 0 ? $met3_length / $total : 0.0}]
  puts "check_corridor_tracks: $label: horizontal bus wire between the cut lines: [join $parts {, }]"
  puts [format "check_corridor_tracks: %s: %.1f%% of it on met3, %.0f%% needed" $label [expr {100 * $share}] [expr {100 * $met3_share_needed}]]
  return $share
}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc judge_tracks {label} {
  global track_count bus_nets_needed routed_nets
  lassign [most_taken supply] supply_most supply_x
  lassign [most_taken {supply other}] most where
  set free [expr {$track_count - $most}]
  puts "check_corridor_tracks: $label: $track_count met3 tracks in the band; supply shapes take at most $supply_most (x [um $supply_x] um); with other nets' wires at most $most (x [um $where] um)"
  if {$routed_nets > 0} {
    puts "check_corridor_tracks: $label: [bus_across $where] cross the worst cut line"
  }
  puts "check_corridor_tracks: $label: at least $free tracks free for the bus at every cut line, $bus_nets_needed needed"
  return [list $free $where]
}

puts "check_corridor_tracks: $::env(CHECK_DB)"
puts "check_corridor_tracks: band y [um $band_y0] to [um $band_y1] um, cut lines from x [um $cut_x0] to [um $cut_x1] um"
puts "check_corridor_tracks: [dict size $bus] bus nets, $supply_shapes supply shapes on met3 near the band, $routed_nets routed nets"
if {$routed_nets == 0} {
  puts "check_corridor_tracks: no signal wires in the band, so supply shapes and macros alone are counted"
}
lassign [judge_tracks database] free where
set passed [expr {$free >= $bus_nets_needed}]
set layers_passed 1
if {$routed_nets > 0} {
  set share [judge_layers database]
  set layers_passed [expr {$share >= $met3_share_needed}]
} else {
  puts "check_corridor_tracks: the bus's layers are not judged on a database without routes"
}

if {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)} {
  # Take one free track more than the margin at the worst cut line, from
  # the band's south edge up, with a supply shape on met3
  set extra [expr {$free - $bus_nets_needed + 1}]
  set found 0
  set top $band_y0
  for {set index 0} {$index < $track_count && $found < $extra} {incr index} {
    set open 1
    foreach kind {supply other} {
      upvar #0 taken_$kind taken
      if {![info exists taken($index)]} continue
      foreach interval $taken($index) {
        if {$where >= [lindex $interval 0] && $where <= [lindex $interval 1]} {
          set open 0
        }
      }
    }
    if {$open} {
      incr found
      set top [expr {[lindex $tracks $index] + $half}]
    }
  }
  puts "check_corridor_tracks: self-test adds a met3 supply shape from y [um $band_y0] to [um $top] um at x [um $where] um, over $found free tracks"
  set supply [$block findNet VGND]
  if {$supply eq "NULL" || ![$supply isSpecial]} {
    fail "self-test: no special net VGND"
  }
  set swire [lindex [$supply getSWires] 0]
  odb::dbSBox_create $swire $met3 [expr {$where - 1000}] $band_y0 [expr {$where + 1000}] $top STRIPE
  collect_supply
  lassign [judge_tracks self-test] bad_free bad_where
  set tracks_caught [expr {$bad_free < $bus_nets_needed}]

  # Put the bus's met3 wire on met1
  set layers_caught 1
  if {$routed_nets > 0} {
    puts "check_corridor_tracks: self-test takes the bus's met3 wire as met1"
    if {[info exists bus_runs(met3)]} {
      lappend bus_runs(met1) {*}$bus_runs(met3)
      unset bus_runs(met3)
    }
    set layers_caught [expr {[judge_layers self-test] < $met3_share_needed}]
  } else {
    puts "check_corridor_tracks: self-test leaves the bus's layers alone on a database without routes"
  }

  if {$passed && $layers_passed && $tracks_caught && $layers_caught} {
    puts "check_corridor_tracks: SELF-TEST PASS, the database passed and both faults failed"
    exit 0
  }
  puts "check_corridor_tracks: SELF-TEST FAIL, database tracks [expr {$passed ? "passed" : "failed"}], layers [expr {$layers_passed ? "passed" : "failed"}], the shape left $bad_free tracks, the bus on met1 [expr {$layers_caught ? "failed" : "passed"}]"
  exit 1
}

if {!$passed} {
  puts "check_corridor_tracks: FAIL, $free tracks free at x [um $where] um, $bus_nets_needed needed"
  exit 1
}
if {!$layers_passed} {
  puts [format "check_corridor_tracks: FAIL, %.1f%% of the bus's horizontal wire between the cut lines on met3, %.0f%% needed" [expr {100 * $share}] [expr {100 * $met3_share_needed}]]
  exit 1
}
puts "check_corridor_tracks: PASS"
