# Truncation select revision, in metal only

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
set threads $::env(THREADS)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/detail_route_retry.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4
set_thread_count $threads

# Record the start database
# Every cell counts here, filler and taps included: the revision adds,
# removes and moves none.
proc cell_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set list {}
    foreach term [$net getITerms] {
      lappend list "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
      lappend list [$term getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set cells_before [cell_state]
set pins_before [net_pins]
puts "eco3: [dict size $cells_before] cells in the start database, filler included"

# Read the spare list
set spare_cluster [dict create]
set channel [open $::env(SPARE_LIST)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  foreach name [lrange $words 4 end] {
    dict set spare_cluster $name [lindex $words 0]
  }
}
close $channel
puts "eco3: [dict size $spare_cluster] spare cells listed"

# Helpers
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  error "eco3: [$net getName] has no driver"
}

proc unique_inst {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "eco3: [llength $found] cells named $prefix*"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "eco3: [$inst getName]/$pin is not connected"
  }
  return [$term getNet]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco3: [$inst getName] is [[$inst getMaster] getName], $pattern expected"
  }
}

proc tie_net {name kind} {
  return [[ord::get_db_block] findNet "[dict get $::spare_cluster $name]_$kind"]
}

# A spare is free while its inputs sit on its cluster's tie nets and its
# outputs drive nothing
proc spare_free {inst} {
  set name [$inst getName]
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1 && $pin ne "Q"} { return 0 }
    } elseif {$pin in {SCD SCE CLK}} {
      continue
    } elseif {$net ne "NULL" && $net ne [tie_net $name low] && $net ne [tie_net $name high]} {
      return 0
    }
  }
  return 1
}

set taken {}
proc take_spare {function x y} {
  global taken spare_cluster
  set best ""
  set best_distance 0
  dict for {name cluster} $spare_cluster {
    if {![regexp "^spare_c\[0-9\]+_${function}_\[0-9\]+\$" $name] || $name in $taken} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![spare_free $inst]} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco3: no free spare $function left"
  }
  lappend taken [$best getName]
  puts [format "eco3: took %s (%s) %.1f um from its target" [$best getName] [[$best getMaster] getName] \
    [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}

# Connect a pin, clearing dont_touch on the cell and on the nets for the edit
# and setting it again afterwards
proc rewire {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  set marks {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  if {$old ne "NULL"} { $term disconnect }
  if {$net ne ""} { $term connect $net }
  foreach object $marks { $object setDoNotTouch 1 }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco3: net $name exists" }
  return $net
}

# Held layers
# The revision keeps met4, met5 and the vias above met3 as they are, so a
# net whose wire it takes off must have none of them.
set held_layers {met4 met5 via3 via4}
set held_vias {}
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] in $held_layers} { lappend held_vias [$via getName]; break }
  }
}
proc on_held_layers {net} {
  global held_layers held_vias
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getName] in $held_layers} {
      return 1
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getName] in $held_vias} {
      return 1
    }
  }
  return 0
}

# Record every net's wire on the held layers
# The change is routed incrementally on the whole database, which moves
# wires of nets that it leaves alone, so the held layers are compared with
# this record after each route.
proc held_wiring {} {
  global held_layers held_vias
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set point {}
    set held_path 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set held_path [expr {$layer in $held_layers}]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$held_path} { lappend items "$layer $point" }
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [[$decoder getTechVia] getName]
        if {$via in $held_vias} { lappend items "$via $point" }
        set layer ""
        set held_path 0
      }
    }
    if {[llength $items] > 0} { dict set record [$net getName] [lsort $items] }
  }
  return $record
}

# Anchor self-test
# ECO3_ANCHOR_TEST changes the start database in memory so that one anchor
# no longer matches, and the script must then stop below; with "none" it
# must find every anchor. Either way it ends after the anchors.
if {[info exists ::env(ECO3_ANCHOR_TEST)]} {
  set case $::env(ECO3_ANCHOR_TEST)
  set q_inverter ""
  foreach term [[$block findNet {u_fft/last_im\[21\]}] getITerms] {
    set inst [$term getInst]
    if {[string match u_fft/u_scale_q/* [$inst getName]] && [string match *inv_* [[$inst getMaster] getName]]} {
      set q_inverter $inst
    }
  }
  switch $case {
    none {}
    saturated_name { [$block findNet u_fft/u_scale_q/saturated] rename u_fft/u_scale_q/saturated_renamed }
    inverter_input {
      [$q_inverter findITerm A] disconnect
      [$q_inverter findITerm A] connect [$block findNet {u_fft/last_im\[20\]}]
    }
    msb_input {
      set inverted [[$q_inverter findITerm Y] getNet]
      foreach term [$inverted getITerms] {
        if {[string match *a31oi_* [[[$term getInst] getMaster] getName]]} {
          $term disconnect
          $term connect [$block findNet {u_fft/last_im\[19\]}]
        }
      }
    }
    select_input {
      set term [[driver_of [$block findNet u_fft/u_scale_q/saturated]] findITerm A0]
      $term disconnect
      $term connect [$block findNet {u_fft/last_im\[19\]}]
    }
    default { error "eco3: unknown anchor test $case" }
  }
  puts "eco3: anchor test $case applied"
}

# Find the register file's anchors
# The CTRL enables load through a mux whose select is the decoded CTRL
# write, a nor3b of req_addr[2], the upper address compare and the qualified
# write. Its first two inputs give the CTRL hit of a read.
set enable [unique_inst {u_regfile/enable\[0\]}]
set enable_mux [driver_of [pin_net $enable D]]
expect_master $enable_mux *mux2_*
set ctrl_write [pin_net $enable_mux S]
set decode [driver_of $ctrl_write]
expect_master $decode *nor3b_*
set hit_a [pin_net $decode A]
set hit_b [pin_net $decode B]
set core_reset [pin_net $enable RESET_B]
set write_data [pin_net [unique_inst {u_apb_bridge/req_wdata\[8\]}] Q]
set read_data [unique_inst {u_regfile/reg_rdata\[8\]}]
set read_data_next [pin_net $read_data D]
puts "eco3: CTRL write [$ctrl_write getName], hit inputs [$hit_a getName] and [$hit_b getName], reset [$core_reset getName], write data [$write_data getName]"

# Find the scaling steps' anchors
# ECO 1's mapping of each step (pfb_fft_scale) reads the top bits 21, 20 and
# 19 of the step's input in three places: the saturation select, a mux2i
# between (bit 20 AND bit 21) and NOR of the same two bits; an inverter of
# bit 21 that feeds the B1 input of the o31ai that gives the saturated value
# to every output bit, and the B1 input of the a31oi that gives output bit
# 15. Each is checked here by master and connection, and the script stops on
# any other mapping.
foreach step {i q} {
  set saturated [$block findNet u_fft/u_scale_$step/saturated]
  if {$saturated eq "NULL"} { error "eco3: no net u_fft/u_scale_$step/saturated" }
  set select [driver_of $saturated]
  expect_master $select *mux2i_*
  set low_net [pin_net $select A0]
  set high_net [pin_net $select A1]
  set and_gate [driver_of $low_net]
  set nor_gate [driver_of $high_net]
  expect_master $and_gate *and2_*
  expect_master $nor_gate *nor2_*
  set top_bits [lsort [list [[pin_net $and_gate A] getName] [[pin_net $and_gate B] getName]]]
  if {$top_bits ne [lsort [list [[pin_net $nor_gate A] getName] [[pin_net $nor_gate B] getName]]]} {
    error "eco3: the select inputs of u_scale_$step take different bits"
  }
  set bus [string range [lindex $top_bits 0] 0 [string last {[} [lindex $top_bits 0]]]
  foreach bit {3 19 20 21} {
    set net_$bit [$block findNet "${bus}${bit}\\\]"]
    if {[set net_$bit] eq "NULL"} { error "eco3: no net ${bus}${bit}\\\]" }
  }
  if {$top_bits ne [lsort [list [$net_20 getName] [$net_21 getName]]]} {
    error "eco3: the select of u_scale_$step reads $top_bits, not bits 20 and 21"
  }
  set inverter ""
  foreach term [$net_21 getITerms] {
    set inst [$term getInst]
    if {[string match "u_fft/u_scale_$step/*" [$inst getName]] && [string match *inv_* [[$inst getMaster] getName]]} {
      if {$inverter ne ""} { error "eco3: u_scale_$step inverts bit 21 twice" }
      set inverter $inst
    }
  }
  if {$inverter eq ""} { error "eco3: u_scale_$step has no inverter of bit 21" }
  set inverted [pin_net $inverter Y]
  set msb_gate ""
  set value_gate ""
  foreach term [$inverted getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[[$term getMTerm] getName] ne "B1"} {
      error "eco3: bit 21's inverter in u_scale_$step feeds [$inst getName]/[[$term getMTerm] getName]"
    }
    if {[string match *a31oi_* $master] && [pin_net $inst A1] eq $net_20 && [pin_net $inst A2] eq $net_19} {
      set msb_gate $inst
    } elseif {[string match *o31ai_* $master] && [pin_net $inst A1] eq $net_20 && [pin_net $inst A2] eq $net_19} {
      set value_gate $inst
    } else {
      error "eco3: bit 21's inverter in u_scale_$step feeds [$inst getName] ($master)"
    }
  }
  if {$msb_gate eq "" || $value_gate eq "" || [llength [$inverted getITerms]] != 3} {
    error "eco3: bit 21's inverter in u_scale_$step does not feed exactly the a31oi and the o31ai"
  }
  dict set scale $step [dict create select $select low_net $low_net high_net $high_net \
    and_gate $and_gate nor_gate $nor_gate inverter $inverter msb_gate $msb_gate value_gate $value_gate \
    bit_3 $net_3 bit_19 $net_19 bit_20 $net_20 bit_21 $net_21 bit_source [driver_of $net_21]]
  puts "eco3: u_scale_$step select [$select getName], saturated value [$value_gate getName], bit 15 [$msb_gate getName], on ${bus}*\\\]"
}

if {[info exists ::env(ECO3_ANCHOR_TEST)]} {
  puts "eco3: anchor test $::env(ECO3_ANCHOR_TEST): every anchor found"
  exit 0
}
# Record the held layers and start the incremental route
set held_before [held_wiring]
puts "eco3: [dict size $held_before] nets have wire on the held layers"
global_route -start_incremental -allow_congestion

# Build the CTRL bit
# The flop keeps Q on its scan chain. Q_N through an inverter gives trunc,
# which feeds the hold mux, the read data and the scaling steps.
lassign [centre $enable] ex ey
set flop [take_spare flop $ex $ey]
rewire $flop RESET_B $core_reset
set trunc_n [new_net eco3_trunc_n]
set trunc [new_net eco3_trunc]
set trunc_next [new_net eco3_trunc_next]
rewire $flop Q_N $trunc_n
lassign [centre $flop] fx fy
set inverter [take_spare inv $fx $fy]
rewire $inverter A $trunc_n
rewire $inverter Y $trunc
set hold_mux [take_spare mux2 $fx $fy]
rewire $hold_mux A0 $trunc
rewire $hold_mux A1 $write_data
rewire $hold_mux S $ctrl_write
rewire $hold_mux X $trunc_next
rewire $flop D $trunc_next

# Read it back in bit 8
lassign [centre $read_data] rx ry
set ctrl_hit [new_net eco3_ctrl_hit]
set hit_gate [take_spare nor2 $rx $ry]
rewire $hit_gate A $hit_a
rewire $hit_gate B $hit_b
rewire $hit_gate Y $ctrl_hit
set read_next [new_net eco3_read_data_8]
set read_gate [take_spare a21o $rx $ry]
rewire $read_gate A1 $ctrl_hit
rewire $read_gate A2 $trunc
rewire $read_gate B1 $read_data_next
rewire $read_gate X $read_next
rewire $read_data D $read_next
set hold_pins [list "[$flop getName]/D" "[$read_data getName]/D"]

# Carry trunc to the FFT output
# A buf_8 beside the inverter drives the run, so that the inverter's load is
# the hold mux, the read gate and one buf_8 input, well inside the inv_2's
# capacitance and slew limits at the slow corner; an inv_2 cannot drive a
# hop of several hundred um within them. Another buf_8 drives the local
# loads at the FFT output. Between the two, the chain
# is the shortest one through free buf_8 spares whose hops, counted as
# straight distance between cell centres, are at most 800 um each, so that
# each met1 to met3 run stays within the antenna rule into a buf_8 input;
# each hop adds 100 um to the length compared, so that a chain of fewer hops
# wins among equal lengths. The spares stand where the base placed them and
# leave gaps over the SRAMs, so a repeater aimed at an equal share of a
# straight line can fall far from the line.
set hop_limit [expr {800.0 * $dbu}]
set hop_cost [expr {100.0 * $dbu}]
lassign [centre [dict get $scale i select]] ix iy
lassign [centre [dict get $scale q select]] qx qy
set fft_x [expr {($ix + $qx) / 2}]
set fft_y [expr {($iy + $qy) / 2}]
lassign [centre $inverter] sx sy
set distance [expr {abs($fft_x - $sx) + abs($fft_y - $sy)}]
set first_repeater [take_spare buf8 $sx $sy]
set last_repeater [take_spare buf8 $fft_x $fft_y]
set candidates [list $first_repeater $last_repeater]
dict for {name cluster} $spare_cluster {
  if {![regexp {^spare_c[0-9]+_buf8_[0-9]+$} $name] || $name in $taken} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [spare_free $inst]} { lappend candidates $inst }
}
proc hop_length {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# Dijkstra from the first repeater to the last
set cost [dict create $first_repeater 0]
set previous [dict create]
set open [list $first_repeater]
set done {}
while {[llength $open] > 0} {
  set here [lindex $open 0]
  foreach node $open {
    if {[dict get $cost $node] < [dict get $cost $here]} { set here $node }
  }
  set open [lsearch -all -inline -not -exact $open $here]
  lappend done $here
  if {$here eq $last_repeater} break
  foreach node $candidates {
    if {$node in $done} continue
    set length [hop_length $here $node]
    if {$length > $hop_limit} continue
    set total [expr {[dict get $cost $here] + $length + $hop_cost}]
    if {![dict exists $cost $node] || $total < [dict get $cost $node]} {
      dict set cost $node $total
      dict set previous $node $here
      if {$node ni $open} { lappend open $node }
    }
  }
}
if {![dict exists $previous $last_repeater]} {
  error "eco3: no chain of free buf_8 spares with hops of at most 800 um joins [$first_repeater getName] to [$last_repeater getName]"
}
set chain [list $last_repeater]
while {[lindex $chain 0] ne $first_repeater} {
  set chain [linsert $chain 0 [dict get $previous [lindex $chain 0]]]
}
set source $trunc
set hop 0
set hop_lengths {}
foreach repeater $chain {
  if {$repeater ni [list $first_repeater $last_repeater]} {
    lappend taken [$repeater getName]
    puts "eco3: took [$repeater getName] ([[$repeater getMaster] getName]) as a trunc repeater"
  }
  if {$hop > 0} {
    lappend hop_lengths [format %.0f [expr {[hop_length [lindex $chain [expr {$hop - 1}]] $repeater] / double($dbu)}]]
  }
  incr hop
  set output [new_net eco3_trunc_$hop]
  rewire $repeater A $source
  rewire $repeater X $output
  set source $output
}
set trunc_fft $source
puts [format "eco3: trunc runs %.0f um to the FFT output through %d repeaters, hops of %s um" [expr {$distance / double($dbu)}] [llength $chain] [join $hop_lengths ", "]]
set trunc_fft_n [new_net eco3_trunc_fft_n]
set fft_inverter [take_spare inv $fft_x $fft_y]
rewire $fft_inverter A $trunc_fft
rewire $fft_inverter Y $trunc_fft_n

# Gate each scaling step
# While trunc is 1 the step must give bits 19:4 of its input and no
# saturation. Each use of the top bits is gated where it is read, in the
# same number of stages as before where the path is critical:
# - the saturation select's inputs, and2 (bit 20 AND bit 21) and nor2, are
#   replaced by an a21o (that AND, OR trunc) and an o21ai (NOT (bit 20 OR
#   bit 21) OR trunc), so that both mux2i inputs are high and saturated is
#   low while trunc is 1;
# - the inverter of bit 21 that feeds the o31ai of the saturated value is
#   replaced by a nor2 (NOT bit 21 AND NOT trunc), which holds that value
#   off;
# - the same inverter's load in the a31oi of output bit 15 gets NOT bit 19
#   while trunc is 1, NOT bit 21 otherwise, from an a21oi of bit 19 and trunc
#   with (bit 21 AND trunc_n), two stages on a path with slack to spare
#   (eco3_msb_b1_i and _q, +1.32 and +0.88 ns at the slow corner in trial
#   t14a);
# - bit 3 reaches every pin of the step through a mux2 that gives 0 while
#   trunc is 1 (bit 3 AND trunc_n), which takes the rounding increment to 0;
#   its path has about 2 ns of slack (eco3_bit_3_i and _q, +2.02 and +2.39 ns
#   in trial t14a), and the rich cluster's two and2 serve bit 15 (an and2
#   from the next cluster took 88 um of trunc_fft_n and two antenna rounds in
#   trial t14b).
# The replaced and2, nor2 and inverter keep their place with their inputs on
# a cluster's low tie and their outputs open. In run r13 forcing the select
# alone left the saturated value on every output (equiv: all 32 output
# registers differ). Each spare is the free one of its function with the
# least sum of distances to the cells that drive and load its data nets, the
# load counted twice, since the wire on met1 to met3 is the larger part of
# its cost (run r13: 245 um of routed wire for 56 um between a spare and the
# mux2i, 0.86 ns). The replaced cells' ties come from the cluster of the
# spare that takes their place.
proc take_spare_near {function insts} {
  global taken spare_cluster
  set points [lmap inst $insts { centre $inst }]
  lappend points [lindex $points end]
  set best ""
  set best_cost 0
  dict for {name cluster} $spare_cluster {
    if {![regexp "^spare_c\[0-9\]+_${function}_\[0-9\]+\$" $name] || $name in $taken} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![spare_free $inst]} continue
    lassign [centre $inst] sx sy
    set cost 0
    foreach point $points {
      lassign $point px py
      set cost [expr {$cost + abs($sx - $px) + abs($sy - $py)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco3: no free spare $function left"
  }
  lappend taken [$best getName]
  puts [format "eco3: took %s (%s), %.1f um to its %d pins' cells" [$best getName] [[$best getMaster] getName] \
    [expr {$best_cost / double([[ord::get_db_block] getDbUnitsPerMicron])}] [llength $insts]]
  return $best
}
proc retire {inst pins output} {
  set low [tie_net $::retire_tie low]
  foreach pin $pins { rewire $inst $pin $low }
  rewire $inst $output ""
}
set critical_nets {}
foreach step {i q} {
  set parts [dict get $scale $step]
  dict with parts {}
  foreach net [list $bit_3 $bit_19 $bit_20 $bit_21 $low_net $high_net [pin_net $inverter Y]] {
    if {[on_held_layers $net]} { error "eco3: [$net getName] has wire on a held layer" }
  }

  # Saturation select: a21o on A0, o21ai on A1
  set gate [take_spare_near a21o [list $bit_source [driver_of $bit_20] $select]]
  set ::retire_tie [$gate getName]
  retire $and_gate {A B} X
  rewire $gate A1 $bit_20
  rewire $gate A2 $bit_21
  rewire $gate B1 $trunc_fft
  rewire $gate X $low_net
  set gate [take_spare_near o21ai [list $bit_source [driver_of $bit_20] $select]]
  retire $nor_gate {A B} Y
  rewire $gate A1 $bit_20
  rewire $gate A2 $bit_21
  rewire $gate B1 $trunc_fft_n
  rewire $gate Y $high_net

  lappend critical_nets [$low_net getName] [$high_net getName] [$bit_20 getName] [$bit_21 getName] [$bit_19 getName]

  # Saturated value: nor2 in the inverter's place
  set gate [take_spare_near nor2 [list $bit_source $value_gate]]
  set value_b1 [new_net eco3_value_b1_$step]
  rewire $gate A $bit_21
  rewire $gate B $trunc_fft
  rewire $gate Y $value_b1
  rewire $value_gate B1 $value_b1
  lappend critical_nets [$value_b1 getName]

  # Output bit 15: NOT (bit 19 AND trunc OR bit 21 AND trunc_n)
  set top [new_net eco3_top_$step]
  set msb_b1 [new_net eco3_msb_b1_$step]
  set gate [take_spare_near and2 [list $bit_source $msb_gate]]
  rewire $gate A $bit_21
  rewire $gate B $trunc_fft_n
  rewire $gate X $top
  set gate [take_spare_near a21oi [list [driver_of $bit_19] $msb_gate]]
  rewire $gate A1 $bit_19
  rewire $gate A2 $trunc_fft
  rewire $gate B1 $top
  rewire $gate Y $msb_b1
  rewire $msb_gate B1 $msb_b1
  set ::retire_tie [$gate getName]
  retire $inverter A Y

  # Bit 3
  set gated_bit [new_net eco3_bit_3_$step]
  set loads {}
  foreach term [$bit_3 getITerms] {
    if {[string match "u_fft/u_scale_$step/*" [[$term getInst] getName]]} { lappend loads $term }
  }
  set gate [take_spare_near mux2 [list [driver_of $bit_3] $fft_inverter [[lindex $loads 0] getInst]]]
  rewire $gate A0 [tie_net [$gate getName] low]
  rewire $gate A1 $bit_3
  rewire $gate S $trunc_fft_n
  rewire $gate X $gated_bit
  foreach term $loads {
    rewire [$term getInst] [[$term getMTerm] getName] $gated_bit
  }
  puts "eco3: u_scale_$step gated: select through a21o and o21ai, saturated value through nor2, bit 15 through and2 and a21oi, bit 3 through mux2 at [llength $loads] pins"
}

# Confirm that no cell was added, removed or moved
set now [cell_state]
if {$now ne $cells_before} {
  set changed 0
  dict for {name state} $now {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { incr changed }
  }
  error "eco3: $changed cells added, moved or resized"
}

# Take the wires off every net whose pins changed
# A changed net's old wire must lie on met1 to met3, since the revision
# keeps met4 and the vias above met3 as they are.
proc changed_nets {} {
  global pins_before
  set names {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend names $name }
  }
  return $names
}
set changed [changed_nets]
set blocked {}
foreach name $changed {
  set net [$block findNet $name]
  if {[on_held_layers $net]} { lappend blocked $name }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength $blocked] > 0} {
  error "eco3: [llength $blocked] changed nets have wire on met4 or a via above met3: $blocked"
}
puts "eco3: [llength $changed] nets to route: $changed"
puts "eco3: spares taken: $taken"

# Route incrementally and check the held layers, antennas and hold
# met4 gets no capacity for the changed nets' guides. The detailed route
# takes met1 to met3 and the guides of the changed nets alone, so that it
# routes them and leaves every other wire where it is: in run r13, with every
# other wire held as special wiring in a session of its own, the route did
# not converge in three attempts; with the other nets' guides kept, the top
# layer of met3 stopped the router on them (DRT-0155); and the retry that
# takes tile-border pin nets off moved one such net's met4 wire. A net over
# the antenna rule gets the nearest free spare diode, and a new flop input
# under 0.05 ns of hold a spare buf_4, and the nets are routed again.
# One guide on li1 to met3 over a net's cells
# The box of the net's cells, widened by a global-route cell on each side.
# Returns its width and height in um.
proc box_guide {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {69 * $dbu / 10}]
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
  return [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

set_global_routing_layer_adjustment met4 1.0
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  global_route -end_incremental -allow_congestion
  foreach net [$block getNets] {
    if {[$net getName] ni $changed} { $net clearGuides }
  }

  # Box guides for the scaling steps' critical nets
  # The global route took u_scale_i's rebuilt select input round the dense
  # FFT area, 245 um of wire between cells 56 um apart (run r13, and again
  # on trial t14a), and the step missed setup by 0.13 to 0.19 ns. Each net on
  # the steps' critical paths gets one guide on li1 to met3, the box of its
  # cells widened by a global-route cell on each side, so that the detailed
  # route finds the short way where tracks are free (trial t14b: +0.725 and
  # +0.224 ns).
  foreach name $critical_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getName] ni $changed} continue
    lassign [box_guide $net] width height
    puts [format "eco3: round %d, %s guided in a box of %.1f x %.1f um" $round $name $width $height]
  }

  # Box guides for the other changed nets that the global route took onto met4
  # met4 has no capacity for them, but the global route can still overflow
  # onto it, and the detailed route, whose top layer is met3, then stops on
  # the guide (DRT-0155: hs_wdata[8] on the ECO 2 database of run r18d).
  # Such a net gets the same box guide on li1 to met3.
  foreach name $changed {
    if {$name in $critical_nets} continue
    set net [$block findNet $name]
    set high 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {li1 met1 met2 met3}} { set high 1 }
    }
    if {!$high} continue
    lassign [box_guide $net] width height
    puts [format "eco3: round %d, %s had a guide above met3, guided in a box of %.1f x %.1f um" $round $name $width $height]
  }
  set_routing_layers -signal met1-met3 -clock met3-met4
  detailed_route -output_drc $eco_dir/eco3_drc.rpt -verbose 1
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4
  set violations [exec sh -c "grep -c 'violation type' $eco_dir/eco3_drc.rpt || true"]
  if {$violations > 0} {
    error "eco3: round $round, the route left $violations violations, see $eco_dir/eco3_drc.rpt"
  }

  # Compare the held layers
  set held_after [held_wiring]
  set moved {}
  foreach name [lsort -unique [concat [dict keys $held_before] [dict keys $held_after]]] {
    set before [expr {[dict exists $held_before $name] ? [dict get $held_before $name] : {}}]
    set after [expr {[dict exists $held_after $name] ? [dict get $held_after $name] : {}}]
    if {$before ne $after} { lappend moved $name }
  }
  puts "eco3: round $round, [llength $moved] nets changed on the held layers: [lrange $moved 0 19]"
  if {[llength $moved] > 0} {
    error "eco3: the route changed wire on met4 or a via above met3 on [llength $moved] nets"
  }

  # List the nets over the antenna rule
  check_antennas -report_file $eco_dir/eco3_antenna.rpt
  set channel [open $eco_dir/eco3_antenna.rpt]
  set over [lsort -unique [lmap {line name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {set name}]]
  close $channel
  puts "eco3: round $round, [llength $over] nets over the antenna rule: $over"

  # Check hold into the new flop inputs
  set late {}
  if {[llength $over] == 0} {
    write_db $eco_dir/eco3_routed.odb
    if {[catch {exec env EXTRACT_DB=$eco_dir/eco3_routed.odb EXTRACT_SPEF=$eco_dir/eco3_hold_CORNER.spef \
        openroad -no_init -threads $threads -exit flow/extract.tcl > $eco_dir/eco3_hold_extract.log 2>@1} message]} {
      error "eco3: extraction for the hold check failed: $message"
    }
    foreach corner {slow fast} {
      if {[catch {exec env REPORT_DB=$eco_dir/eco3_routed.odb REPORT_SPEF=$eco_dir/eco3_hold_$corner.spef \
          REPORT_CORNER=$corner HOLD_PINS=$hold_pins openroad -no_init -threads $threads -exit flow/eco3_hold.tcl 2>@1} message]} {
        puts $message
        error "eco3: the hold check did not run"
      }
      foreach {line pin slack} [regexp -all -inline -line {^eco3_hold: \S+ (\S+) hold (\S+) setup} $message] {
        puts "eco3: round $round, $corner corner, $pin hold $slack ns"
        if {$slack < 0.05 && $pin ni $late} { lappend late $pin }
      }
    }
  }
  if {[llength $over] == 0 && [llength $late] == 0} break
  if {$round == $rounds} {
    error "eco3: after $rounds rounds, antenna breaches on $over and hold under 0.05 ns at $late"
  }

  # Repair with spares and route again
  global_route -start_incremental -allow_congestion
  foreach name $over {
    set net [$block findNet $name]
    lassign [centre [driver_of $net]] dx dy
    set far_x $dx
    set far_y $dy
    set reach 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [centre [$term getInst]] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
        set reach [expr {abs($lx - $dx) + abs($ly - $dy)}]
        set far_x $lx
        set far_y $ly
      }
    }
    set diode [take_spare diode $far_x $far_y]
    rewire $diode DIODE $net
  }
  foreach pin $late {
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    set pin_name [lindex [split $pin /] end]
    set net [pin_net $inst $pin_name]
    lassign [centre $inst] px py
    set buffer [take_spare buf4 $px $py]
    set delayed [new_net eco3_hold_[llength $taken]]
    rewire $buffer A $net
    rewire $buffer X $delayed
    rewire $inst $pin_name $delayed
    puts "eco3: [$buffer getName] delays $pin"
  }
  set changed [changed_nets]
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Write the database under a temporary name
write_db $eco_dir/eco3_unchecked.odb
set list [open $eco_dir/eco3_changed_nets.txt w]
puts $list [join $changed "\n"]
close $list

# Check the routes of the changed nets
puts "eco3: checking the routes of [llength $changed] changed nets"
if {[catch {exec env CHECK_DB=$eco_dir/eco3_unchecked.odb CHECK_NETS=$eco_dir/eco3_changed_nets.txt \
    openroad -python -no_init -exit flow/check_routes.py 2>@1} result]} {
  puts $result
  error "eco3: changed nets are not fully routed"
}
puts [lindex [split $result "\n"] end]
if {[catch {exec env CHECK_DB=$eco_dir/eco3_unchecked.odb CHECK_REPORT=$eco_dir/eco3_antenna.rpt FINISH_DIR=$eco_dir \
    openroad -no_init -exit flow/eco3_finish.tcl 2>@1} message]} {
  puts $message
  error "eco3: the final views were not written"
}
puts "eco3: final: [llength $changed] changed nets routed"
puts "eco3: final: [llength $taken] spares taken, 0 cells added, moved or removed"
