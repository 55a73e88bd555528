# Scan stitching by placement
#
# Eight chains: chain 7 holds the pclk registers, chains 0 to 6 the clk_core
# registers in seven equal parts. Every register is a rising-edge scan flop and
# no chain mixes clocks, so no chain needs a lockup latch; the script stops if
# it finds a falling-edge or mixed chain.
#
# Order: the registers of a clock are sorted along a Hilbert curve over the
# core, so that neighbours on a chain are neighbours on the die, and the sorted
# list is cut into the chains. A synchronizer's stages stay together in their
# own order, so that a first stage drives only its second stage, on the data
# and on the scan input, and no chain ends on a first stage.
#
# Each chain runs from scan_in[i] to the B input of g_scan_out[i]'s gate, whose
# output is scan_out[i]. Every scan flop's SCE joins scan_en.

read_db $::env(FLOW_DIR)/3_place_gp.odb
source flow/fanout_tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers and their clocks
# A clock pin's net is traced back through clock gates and buffers to its
# port.
proc clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [[$term getMTerm] getIoType] eq "OUTPUT"} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} { set next [$term getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[$inst findITerm CLK] eq "NULL"} {
    error "stitch: [$inst getName] ([$master getName]) has no rising-edge clock pin"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk_core pclk}} {
    error "stitch: [$inst getName] is clocked from '$root'"
  }
  lappend flops $inst
  dict lappend by_clock $root $inst
}
puts "stitch: [llength $flops] scan flops, [llength [dict get $by_clock clk_core]] on clk_core, [llength [dict get $by_clock pclk]] on pclk"

# Synchronizer stages
# A first stage (stage1 of a synchronizer module) leads a unit; the register
# that its Q drives on D follows, and so on while the driven register is also
# in the synchronizer.
proc next_stage {inst} {
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} { return "" }
  set prefix [file dirname [$inst getName]]
  foreach term [[$q getNet] getITerms] {
    set sink [$term getInst]
    if {[[$term getMTerm] getName] eq "D" && [[$sink getMaster] isSequential]
        && [file dirname [$sink getName]] eq $prefix && $sink ne $inst} {
      return $sink
    }
  }
  return ""
}

set follower [dict create]
foreach inst $flops {
  if {![regexp {sync/stage1} [$inst getName]]} continue
  set unit [list $inst]
  set stage $inst
  while {[set next [next_stage $stage]] ne "" && $next ni $unit} {
    lappend unit $next
    set stage $next
  }
  if {[llength $unit] < 2} {
    error "stitch: first stage [$inst getName] drives no second stage"
  }
  foreach member [lrange $unit 1 end] { dict set follower $member 1 }
  dict set units [$inst getName] $unit
  puts "stitch: synchronizer unit [join [lmap m $unit {$m getName}] { -> }]"
}

# Ordered register lists, one for each clock, synchronizer units expanded
proc curve_order {insts} {
  global follower units
  set keyed {}
  foreach inst $insts {
    if {[dict exists $follower $inst]} continue
    lappend keyed [list [curve_key $inst] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    set inst [lindex $item 1]
    if {[dict exists $units [$inst getName]]} {
      lappend ordered [dict get $units [$inst getName]]
    } else {
      lappend ordered [list $inst]
    }
  }
  return $ordered
}

# Cut the clk_core list into seven chains of equal length. A cut never falls
# inside a synchronizer unit.
set core_units [curve_order [dict get $by_clock clk_core]]
set total [llength [dict get $by_clock clk_core]]
set chains {}
set current {}
set chain_index 0
foreach unit $core_units {
  set target [expr {round(double($total) * ($chain_index + 1) / 7)}]
  set done [expr {[llength [concat {*}$chains]] + [llength $current]}]
  if {$chain_index < 6 && $done + [llength $unit] / 2.0 > $target && [llength $current] > 0} {
    lappend chains $current
    set current {}
    incr chain_index
  }
  lappend current {*}$unit
}
lappend chains $current
set pclk_chain {}
foreach unit [curve_order [dict get $by_clock pclk]] {
  lappend pclk_chain {*}$unit
}
lappend chains $pclk_chain
if {[llength $chains] != 8} {
  error "stitch: [llength $chains] chains built, 8 wanted"
}

# Connect
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "stitch: no scan_en net" }
set report [open $::env(REPORTS)/3_scan_chains.txt w]
puts $report "# Scan chains of the stitched database: chain, position, register (generated by flow/stitch.tcl)"
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  set source [$block findNet "scan_in\[$chain\]"]
  set gate [$block findInst "g_scan_out\\\[$chain\\\].u_scan_out_gate"]
  if {$source eq "NULL" || $gate eq "NULL"} {
    error "stitch: chain $chain has no scan_in net or scan_out gate"
  }
  set gate_input [$gate findITerm B]
  if {[$gate_input getNet] ne $source} {
    error "stitch: the B input of chain $chain's gate is not on scan_in\[$chain\]"
  }
  set position 0
  foreach inst $members {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $source
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne "NULL"} { $sce disconnect }
    $sce connect $scan_en
    set q [$inst findITerm Q]
    set out [$q getNet]
    if {$out eq "NULL"} {
      set out [odb::dbNet_create $block "scan_chain${chain}_[incr position]_q"]
      $q connect $out
    } else {
      incr position
    }
    puts $report "$chain $position [$inst getName]"
    set source $out
  }
  set last [lindex $members end]
  if {[regexp {sync/stage1} [$last getName]]} {
    error "stitch: chain $chain ends on a synchronizer's first stage"
  }
  $gate_input disconnect
  $gate_input connect $source
  lappend lengths [llength $members]
  puts "stitch: chain $chain holds [llength $members] flops, from [[lindex $members 0] getName] to [$last getName]"
}
close $report

# Balance of chains 0 to 6
set core_lengths [lrange $lengths 0 6]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "stitch: clk_core chains %d to %d flops, spread %.2f%%" $shortest $longest $spread]
if {$spread > 5.0} {
  error "stitch: clk_core chains differ by more than 5%"
}

# No scan flop may keep a floating SCD or SCE
foreach inst $flops {
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "stitch: [$inst getName]/$pin left unconnected"
    }
  }
}

write_db $::env(FLOW_DIR)/3_place_stitch.odb
