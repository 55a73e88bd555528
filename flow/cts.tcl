# Clock tree and timing repair

read_db $::env(FLOW_DIR)/3_place_dp.odb
source flow/corners.tcl
read_sdc constraints/flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
source flow/legalize.tcl
source flow/balance_gates.tcl
source flow/port_clocks.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which arrives well
# before the registers that capture the read data. Each SRAM clock pin is
# hung on the register tree after it is built instead.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set term [$inst findITerm $pin]
    if {[[$term getNet] getName] ne "clk_core"} {
      error "cts: [$inst getName]/$pin is not on clk_core"
    }
    $term disconnect
    lappend sram_clock_pins $term
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins set aside"

# Drive each clock from a root buffer at its pin
# The port's own driver would otherwise carry the wire to the tree's root at
# the centre of the sinks, with a slew of almost 2 ns at the slow corner.
set core_top [[$block getCoreArea] yMax]
foreach clock {clk_core pclk} {
  set net [$block findNet $clock]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${clock}_root_buffer]
  set output [odb::dbNet_create $block ${clock}_root]
  $output setSigType CLOCK
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr {$core_top - 10000}]
  $buffer setPlacementStatus PLACED
}

# Place each clock gate among its registers
# The tree builder takes clock gates for macros, gives them a tree of their
# own and then delays the whole register tree to match the deepest gated
# branch (run r1: free registers at 5.5 ns, 15 buffers deep, at the slow
# corner). Each gate moves to the centre of its registers and leaves the
# tree, which is then built for the free registers alone. The gates are hung
# back on it at a depth that matches their own branches further down.
set clock_gates {}
foreach term [[$block findNet clk_core_root] getITerms] {
  set gate [$term getInst]
  if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isOutputSignal]} continue
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  # The soft-decision pipe's gates stay in their columns, placed FIRM
  if {$count > 0 && [$gate getPlacementStatus] eq "PLACED"} {
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  $term disconnect
  lappend clock_gates $term
}
puts "cts: [llength $clock_gates] clock gates set aside and placed among their registers"
legalize

# Build the register trees and the gated trees apart
# The tree builder takes the gated nets as roots of their own here, because
# their gates are off the tree. A second call after the gates are back fails
# in its characterization (CTS-0065).
set clock_nets [list [$block findNet clk_core_root] [$block findNet pclk_root]]
foreach term $clock_gates {
  lappend clock_nets [[[$term getInst] findITerm GCLK] getNet]
}
clock_tree_synthesis -clk_nets [join [lmap net $clock_nets { $net getName }] " "] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -sink_clustering_size 30 -sink_clustering_max_diameter 100 -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Put the root buffers back at their pins
# Given its nets by name, the tree builder moves their drivers to the
# centre of the sinks, which would leave the port's buf_2 (the SDC's
# driving cell) to drive the long wire to it.
foreach clock {clk_core pclk} {
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  [$block findInst ${clock}_root_buffer] setLocation [$pin xMin] [expr {$core_top - 10000}]
}

# Only buffers fed from clk_core through buffers alone qualify: a branch
# behind a clock gate would stop the SRAM clock with the gate.
proc ungated_core_clock {inst} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk_core"}]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
  return 0
}

proc core_tree_buffers {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] && [ungated_core_clock $inst]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Move registers off the trunk nets
# The tree builder can drive a lone sink straight from a trunk buffer. Run
# r16 hung spare_c46_flop_1 on clknet_4_11_0, whose 23 buffers, spread over
# 800 um with the far-sink copies and SRAM feeds added below, gave it 0.639 ns
# of clock slew at the typical corner. Each register on a net that drives
# tree buffers moves to the nearest leaf buffer of the same tree.
proc tree_top {inst} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} { return [$net getName] }
    set inst $driver
  }
  error "cts: no top found above [$inst getName]"
}
set leaves_by_tree [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    dict lappend leaves_by_tree [tree_top $inst] $inst
  }
}
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set tree_sinks 0
  set registers {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$term isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkbuf_* [$inst getName]]} {
      incr tree_sinks
    } elseif {[$master isSequential] && [[$term getMTerm] getName] eq "CLK" && ![string match *dlclkp* [$master getName]]} {
      lappend registers $term
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || $tree_sinks == 0 || [llength $registers] == 0} continue
  set top [tree_top $driver]
  if {![dict exists $leaves_by_tree $top]} {
    error "cts: no leaf buffer under $top for the registers on [$net getName]"
  }
  set leaves [dict get $leaves_by_tree $top]
  foreach term $registers {
    lassign [[$term getInst] getLocation] x y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
      set d [distance $leaf $x $y]
      if {$d < $best} { set best $d; set nearest $leaf }
    }
    $term disconnect
    $term connect [[$nearest findITerm X] getNet]
    puts [format "cts: %s moved from %s to %s, %.0f um away" [[$term getInst] getName] [$net getName] [$nearest getName] [expr {$best / 1000.0}]]
    incr moved_registers
  }
}
puts "cts: $moved_registers registers moved off trunk nets"

# Hang each gate on the nearest leaf for now
set tree_buffers [core_tree_buffers $block]
foreach term $clock_gates {
  lassign [[$term getInst] getLocation] x y
  set nearest ""
  set best 1e30
  foreach buffer $tree_buffers {
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL"} continue
    set leaf 0
    foreach sink [$output getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK"} { set leaf 1; break }
    }
    if {!$leaf} continue
    set d [distance $buffer $x $y]
    if {$d < $best} { set best $d; set nearest $buffer }
  }
  $term connect [[$nearest findITerm X] getNet]
}

# Split the long leaves
# Registers and clock gates on long tree nets reached 0.2 to 0.26 ns of clock
# slew at the slow corner after routing (run d3: u_rotator/phase_wr_addr on a
# gated leaf of 500 um, u_regfile/cfg_csb[1] on a trunk net). A sink more than
# 120 um from its driver moves, with the far sinks near it, to a copy of that
# driver placed among them and fed from the driver's own input, so that it
# keeps its level in the tree.
set split_reach 120000
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "" || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isOutputSignal] || [$master isBlock] || [regexp {__clk(buf|inv)_} [$master getName]]} continue
    lassign [[$term getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $split_reach} { lappend far $term }
  }
  while {[llength $far] > 0} {
    set seed [lindex $far 0]
    set seed_distance -1
    foreach term $far {
      lassign [[$term getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $seed_distance} { set seed $term; set seed_distance $distance }
    }
    lassign [[$seed getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach term $far {
      lassign [[$term getInst] getLocation] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $split_reach} { lappend group $term } else { lappend rest $term }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach term $group {
      lassign [[$term getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clock_split_buffer_$split_count]
    set output [odb::dbNet_create $block clock_split_$split_count]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $output
    foreach term $group {
      $term disconnect
      $term connect $output
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr split_count
  }
}
puts "cts: $split_count leaf buffers copied for far sinks"

# Legalize the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
legalize

# Hang each gate at the depth that matches its branch
# The gate's clock pin should arrive when the free registers' mean less the
# branch's own delay, from the gate to its registers, is reached. It goes on
# the tree buffer that comes nearest that time, early rather than late,
# since early gates get delay buffers below. A buffer within 300 um drives
# the pin directly. A farther one, up to 2.5 mm, gets a feed buffer beside
# it that drives the long wire, so that the trunk carries one more pin and
# none of the wire, which would slow every register below that trunk. The
# wire is taken at 0.2 ns a millimetre and the feed buffer at 0.4 ns.
estimate_parasitics -placement
set means [clock_source_means]
set target [lindex [dict get $means "port clk_core"] 0]
set tree_buffers [core_tree_buffers $block]
set arrivals {}
foreach buffer $tree_buffers {
  dict set arrivals $buffer [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
}
set feed_count 0
foreach term $clock_gates {
  set gate [$term getInst]
  if {![dict exists $means [$gate getName]]} continue
  set branch [expr {[lindex [dict get $means [$gate getName]] 0] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  lassign [$gate getLocation] x y
  set choice ""
  set best 1e30
  foreach buffer $tree_buffers {
    set reach [distance $buffer $x $y]
    if {$reach > 2500000} continue
    set feed [expr {$reach > 300000 ? 0.4 : 0.0}]
    set miss [expr {[dict get $arrivals $buffer] + $feed + 0.2e-6 * $reach + $branch - $target}]
    set cost [expr {$miss > 0 ? 3 * $miss : -$miss}]
    if {$cost < $best} { set best $cost; set choice $buffer; set choice_miss $miss }
  }
  if {$choice eq ""} continue
  set source [[$choice findITerm X] getNet]
  set reach [distance $choice $x $y]
  if {$reach > 300000} {
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_gate_feed_$feed_count]
    set net [odb::dbNet_create $block clock_gate_feed_${feed_count}_net]
    $net setSigType CLOCK
    [$feed findITerm A] connect $source
    [$feed findITerm X] connect $net
    $feed setLocation {*}[$choice getLocation]
    $feed setPlacementStatus PLACED
    set source $net
    incr feed_count
  }
  $term disconnect
  $term connect $source
  puts [format "cts: %-52s branch %.3f ns, on %s at %.3f ns, %.0f um away, expected %+.3f ns from the free mean %.3f ns" \
    [$gate getName] $branch [$choice getName] [dict get $arrivals $choice] [expr {$reach / 1000.0}] $choice_miss $target]
}
puts "cts: $feed_count feed buffers for clock gates"
legalize

# Delay the early gated subtrees to the free registers' mean
# (flow/balance_gates.tcl gives the reason and the method)
balance_clock_gates $block clk_core
legalize

# Align the port registers with their clocks' register means
align_port_clocks $block clk_core 0.25
align_port_clocks $block pclk 0.25
legalize

# Hang each SRAM clock pin on the register tree
# No Liberty arc says how long the read data stays valid after the edge, so
# the registers that capture it must not be clocked after the SRAM. A pin
# gets a clock buffer of its own, driven by the latest of the leaf buffers
# that clock those registers, so that the SRAM is clocked one buffer after
# them. A port whose readers all sit behind clock gates takes the latest
# leaf within 800 um of the pin.
proc pin_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_buffers {}
# The port registers' clkbuf_2 delay buffers are no leaves: in run r3 one of
# them was the latest leaf near u_coef0's clk0 and took its 539 um wire.
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
  if {[string match port_clock_delay_* [$inst getName]]} continue
  if {![ungated_core_clock $inst]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  foreach term [$output getITerms] {
    set sink [[$term getInst] getMaster]
    if {[$sink isSequential] && [[$term getMTerm] getName] eq "CLK" && ![string match *dlclkp* [$sink getName]]} {
      set root [$inst findITerm A]
      if {[$root getNet] ne "NULL"} {
        lappend leaf_buffers $inst
      }
      break
    }
  }
}
puts "cts: [llength $leaf_buffers] leaf buffers drive registers"

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf buffers of the registers that capture one SRAM port's read data
proc capture_leaves {sram port} {
  global leaf_buffers
  set leaves {}
  foreach end [get_fanout -from [get_pins -quiet $sram/dout$port*] -endpoints_only -flat -trace_arcs enabled] {
    set clock [[sta::sta_to_db_pin $end] getInst]
    set clock_pin [$clock findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    foreach term [[$clock_pin getNet] getITerms] {
      if {[$term isOutputSignal] && [$term getInst] in $leaf_buffers} {
        lappend leaves [$term getInst]
      }
    }
  }
  # By name, not by object handle, so that a tie in arrival picks the same
  # leaf in every run.
  return [lmap name [lsort -unique [lmap leaf $leaves {$leaf getName}]] {[ord::get_db_block] findInst $name}]
}

# A point just outside the macro edge nearest a pin
# The SRAM clock buffer stands there, so that the long wire from its leaf
# ends on the buffer's input and not on the SRAM pin. In a test on run r1's
# route, two SRAM clk0 nets with the buffer at the leaf broke the met4
# antenna rule beyond what diodes repair (ratios 11,468 and 14,278 against
# 9,610 on the pin's modelled 0.06 um2 of gate).
proc beside_macro_pin {macro term} {
  lassign [pin_centre $term] x y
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

set index 0
set sram_feed_distance 150000
foreach term $sram_clock_pins {
  set sram [[$term getInst] getName]
  set port [string index [[$term getMTerm] getName] end]
  set nearest ""
  set latest -1e30
  foreach leaf [capture_leaves $sram $port] {
    set arrival [get_property [get_pins [$leaf getName]/X] arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set nearest $leaf
    }
  }
  set choice "latest of its readers' leaves"
  if {$nearest eq ""} {
    lassign [pin_centre $term] x y
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] bx by
      if {abs($bx - $x) + abs($by - $y) > 800000} continue
      set arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
      if {$arrival > $latest} {
        set latest $arrival
        set nearest $buffer
      }
    }
    set choice "latest leaf within 800 um, readers behind clock gates"
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer within 800 um of $sram/[[$term getMTerm] getName]"
  }
  lassign [pin_centre $term] x y
  lassign [$nearest getLocation] bx by
  set best [expr {abs($bx - $x) + abs($by - $y)}]
  set parent [[$nearest findITerm X] getNet]
  # A far pin's long wire gets a feed buffer of its own beside the leaf,
  # driven from the leaf's input: hung on the leaf's output, up to 950 um of
  # wire slowed the leaf's registers to 455 ps of clock slew at the typical
  # corner in run r3 (sign-off's limit is 150 ps). The feed stands at the
  # leaf's depth, so the SRAM still clocks one buffer after its readers.
  set feed ""
  if {$best > $sram_feed_distance} {
    set feed [odb::dbInst_create $block [$nearest getMaster] "sram_clock_feed_$index"]
    set feed_net [odb::dbNet_create $block "sram_clock_feed_${index}_net"]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [[$nearest findITerm A] getNet]
    [$feed findITerm X] connect $feed_net
    $feed setLocation $bx $by
    $feed setPlacementStatus PLACED
    set parent $feed_net
  }
  set name "sram_clock_buffer_$index"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $term connect $net
  $buffer setLocation {*}[beside_macro_pin [$term getInst] $term]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s from %s (%s, %s, %.0f um from the pin)%s" $sram [[$term getMTerm] getName] \
    [$nearest getName] [[$nearest getMaster] getName] $choice [expr {$best / 1000.0}] \
    [expr {$feed eq "" ? "" : ", through a feed beside it"}]]
  incr index
}

# Delay each SRAM clock behind its readers
# The capture registers must clock before the SRAM's read data changes, by
# the hold uncertainty at least. The own check measures the SRAM clock early
# and the readers late, both under the 5% derates, and credits back their
# common path. The gated readers of the coefficient ports part from the SRAM
# clock at the root, so the derates took 0.47 ns of a 0.3 ns lead at the slow
# corner of run d3. The same lead is estimated here at the slow corner, from
# the late arrivals and the derates' ratio, and a port under 0.15 ns gets
# clock buffers in front of its SRAM clock buffer, one at a time, up to eight.
set sram_clock_lead 0.15
set derate_ratio [expr {0.95 / 1.05}]
proc clock_chain {term} {
  set chain {}
  set net [$term getNet]
  while {$net ne "NULL" && [llength $chain] < 60} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    lappend chain $driver
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}
proc late_arrival {term} {
  set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "cts: no clock arrival at [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return $arrival
}
proc estimated_lead {sram_term reader_terms} {
  global derate_ratio
  set sram_chain [clock_chain $sram_term]
  set sram_early [expr {$derate_ratio * [late_arrival $sram_term]}]
  set worst 1e30
  foreach reader $reader_terms {
    set common 0.0
    foreach driver [clock_chain $reader] {
      if {$driver in $sram_chain} {
        set common [expr {(1.0 - $derate_ratio) * [late_arrival $driver]}]
        break
      }
    }
    set lead [expr {$sram_early - [late_arrival $reader] + $common}]
    if {$lead < $worst} { set worst $lead }
  }
  return $worst
}
proc capture_clock_terms {sram port} {
  set terms {}
  foreach end [get_fanout -from [get_pins -quiet $sram/dout$port*] -endpoints_only -flat -trace_arcs enabled] {
    set clock_pin [[sta::sta_to_db_pin $end] getInst]
    set clock_pin [$clock_pin findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} { lappend terms $clock_pin }
  }
  return [lsort -unique $terms]
}

set delay_count 0
estimate_parasitics -placement
foreach term $sram_clock_pins {
  set sram [[$term getInst] getName]
  set pin [[$term getMTerm] getName]
  set port [string index $pin end]
  set readers [capture_clock_terms $sram $port]
  if {[llength $readers] == 0} {
    puts "cts: $sram/$pin has no capture register"
    continue
  }
  for {set added 0} {$added <= 8} {incr added} {
    set lead [estimated_lead $term $readers]
    puts [format "cts: %s/%s leads its %d readers by %.3f ns with %d added buffers" $sram $pin [llength $readers] $lead $added]
    if {$lead >= $sram_clock_lead || $added == 8} break
    set sram_buffer ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} { set sram_buffer [$other getInst] }
    }
    set input [$sram_buffer findITerm A]
    set parent [$input getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] sram_clock_delay_$delay_count]
    set net [odb::dbNet_create $block sram_clock_delay_${delay_count}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect $parent
    [$delay findITerm X] connect $net
    $input disconnect
    $input connect $net
    $delay setLocation {*}[$sram_buffer getLocation]
    $delay setPlacementStatus PLACED
    incr delay_count
    estimate_parasitics -placement
  }
}
puts "cts: $delay_count SRAM clock delay buffers"

# Legalize the SRAM clock buffers
legalize

# Split the slowest leaves
# The tree builder fills its leaves to 30 sinks, and the level above drives
# 10 to 20 leaves at 0.39 to 0.56 ns of slew, so the fullest leaves reached
# 0.144 to 0.150 ns at the typical corner against sign-off's 150 ps. A
# clean rebuild of release 1.1's flow (run r7) then stopped in the closure at
# 0.151 ns, and ECO 1's incremental route took one full leaf to 149.5 ps at
# sign-off. Smaller sink clusters made the worst pin slower (0.160 to
# 0.312 ns), so the tree builder's clusters stay. Each leaf whose worst sink
# is over 0.19 ns at the slow corner on placement parasitics gets a twin on
# its own input net, placed at the centre of the half of its sinks that it
# takes (split across the leaf's longer side); the leaf moves to the centre
# of the other half. On run r6's placement this split 12 leaves and took the
# clock slew check from 0.146 to 0.126 ns at the typical corner.
proc leaf_worst_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value > $worst} { set worst $value }
    }
  }
  return $worst
}
estimate_parasitics -placement
set split_limit 0.19
set slews {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  lappend slews [list [leaf_worst_slew $net] $inst]
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "cts: slowest leaves at the slow corner: [lmap item [lrange $slews 0 19] {format %.3f [lindex $item 0]}]"
set split_count 0
foreach item $slews {
  lassign $item slew inst
  if {$slew <= $split_limit} break
  set net [[$inst findITerm X] getNet]
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    lassign [[$term getInst] getLocation] x y
    lappend sinks [list $term $x $y]
  }
  if {[llength $sinks] < 8} continue
  set xs [lmap s $sinks {lindex $s 1}]; set ys [lmap s $sinks {lindex $s 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sinks [lsort -integer -index $index $sinks]
  set half [expr {[llength $sinks] / 2}]
  set clone [odb::dbInst_create $block [$inst getMaster] leaf_split_$split_count]
  set clone_net [odb::dbNet_create $block leaf_split_${split_count}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  set sx 0; set sy 0
  foreach s [lrange $sinks $half end] {
    lassign $s term x y
    $term disconnect
    $term connect $clone_net
    incr sx $x; incr sy $y
  }
  set n [expr {[llength $sinks] - $half}]
  $clone setLocation [expr {$sx / $n}] [expr {$sy / $n}]
  $clone setPlacementStatus PLACED
  set sx 0; set sy 0
  foreach s [lrange $sinks 0 [expr {$half - 1}]] { incr sx [lindex $s 1]; incr sy [lindex $s 2] }
  $inst setLocation [expr {$sx / $half}] [expr {$sy / $half}]
  incr split_count
}
puts "cts: $split_count leaves split"
legalize

# Read the constraints again
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
legalize

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(FLOW_DIR)/4_cts.odb
