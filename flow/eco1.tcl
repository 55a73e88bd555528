# FFT output rounding revision

read_db $::env(ECO_START_DB)
source flow/corners.tcl
source flow/detail_route_retry.tcl
source flow/eco_antenna.tcl
source flow/eco_low_route.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
set cell_limit 250

# Record the start database
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set list {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend list "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
proc cell_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set pins_before [net_pins]
set held_before [held_wiring_nets]
set cells_before [cell_state]
puts "eco1: [dict size $cells_before] cells in the start database, filler aside"

# Take out the filler
remove_fillers

global_route -start_incremental -allow_congestion

# Find the two scaling steps
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*/u_scale_[iq])/} [$inst getName] -> unit]} {
    dict lappend units $unit $inst
  }
}
if {[lsort [lmap unit [dict keys $units] {file tail $unit}]] ne {u_scale_i u_scale_q}} {
  error "eco1: scaling steps found: [dict keys $units]"
}

# Read a mapped netlist: one {master {pin net ...}} entry per cell
# Yosys writes a kept wire as a buffer function (.names A B, cover 1 1).
# Such pairs are merged into one net, named by the port or RTL wire among
# them.
proc name_rank {name} {
  if {[regexp {^(in|out)_value\[} $name]} { return 2 }
  if {[regexp {^[A-Za-z][A-Za-z0-9_]*(\[[0-9]+\])?$} $name]} { return 1 }
  return 0
}
proc read_blif {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set cells {}
  set alias {}
  set pair ""
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {$pair ne ""} {
      if {$words ne {1 1}} { error "eco1: $path: .names $pair is not a buffer" }
      lassign $pair from to
      if {[name_rank $to] > [name_rank $from]} {
        dict set alias $from $to
      } else {
        dict set alias $to $from
      }
      set pair ""
      continue
    }
    switch -- [lindex $words 0] {
      .subckt {
        set pins {}
        foreach word [lrange $words 2 end] {
          lappend pins {*}[split $word =]
        }
        lappend cells [list [lindex $words 1] $pins]
      }
      .names {
        if {[llength $words] != 3} { error "eco1: $path: unexpected line '$line'" }
        set pair [lrange $words 1 2]
      }
      .model - .inputs - .outputs - .end - "" {}
      default {
        if {![string match #* [lindex $words 0]]} {
          error "eco1: $path: unexpected line '$line'"
        }
      }
    }
  }
  set resolved {}
  foreach cell $cells {
    set pins {}
    foreach {pin name} [lindex $cell 1] {
      while {[dict exists $alias $name]} { set name [dict get $alias $name] }
      lappend pins $pin $name
    }
    lappend resolved [list [lindex $cell 0] $pins]
  }
  return $resolved
}

# Name a bus bit of the database
proc bus_bit {base bit} {
  return "$base\\\[$bit\\\]"
}
proc split_bit {name} {
  if {![regexp {^(.*)\\\[([0-9]+)\\\]$} $name -> base bit]} {
    error "eco1: net $name is not a bus bit"
  }
  return [list $base $bit]
}
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# Find the rectification region
# The new scaling differs from truncation only inside pfb_fft_scale, so each
# instance of it is the smallest component at which the output registers can
# be rectified, and the substitute depends on the component's own inputs
# alone. This is the structure-preserving case of "Error Correction by
# Boolean Decomposition", section "The Rectification Method": the
# component's interface stays and only its body is replaced. The base body
# is one buffer per output bit, from in_value[k + 4] to the register of bit
# k. Those buffers are kept as the output stage, since they sit beside the
# registers and keep the registers' D nets and their routes, and the new
# logic drives their inputs.
set patch [read_blif $::env(ECO_PATCH)]
set region {}
dict for {unit insts} $units {
  set outputs {}
  set input_base ""
  foreach inst $insts {
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      error "eco1: [$inst getName] of the base scaling step is not a buffer"
    }
    set input [[$inst findITerm A] getNet]
    lassign [split_bit [$input getName]] input_base input_bit
    set register ""
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$term getInst] getMaster] isSequential] && [[$term getMTerm] getName] eq "D"} {
        set register [$term getInst]
      }
    }
    if {$register eq "" || ![regexp {\[([0-9]+)\\?\]} [$register getName] -> bit]} {
      error "eco1: [$inst getName] drives no output register bit"
    }
    if {$bit != $input_bit - 4} {
      error "eco1: [$inst getName] takes input bit $input_bit to register [$register getName]"
    }
    dict set outputs $bit [list $inst $register]
  }
  if {[dict size $outputs] != 16} {
    error "eco1: $unit drives [dict size $outputs] output registers"
  }

  # Count the driven bits of the step's input and output
  set driven_inputs 0
  for {set bit 0} {$bit < 22} {incr bit} {
    set net [$block findNet [bus_bit $input_base $bit]]
    if {$net ne "NULL" && [driver_of $net] ne ""} { incr driven_inputs }
  }
  set driven_outputs 0
  dict for {bit pair} $outputs {
    if {[[[lindex $pair 0] findITerm X] getNet] ne "NULL"} { incr driven_outputs }
  }
  puts "eco1: $unit in_value $driven_inputs of 22 bits driven ($input_base), out_value $driven_outputs of 16"

  # Find each input bit the new logic reads
  # Synthesis may have swept the bits below and above the truncated field,
  # and then the signal that the rounding needs is gone. The region then
  # grows by one level, as the back traversal of that section does: the
  # input is rebuilt from the last butterfly's select, whose data inputs the
  # kept bits show, and the rebuilt multiplexer joins the patch.
  set inputs {}
  foreach cell $patch {
    foreach {pin name} [lindex $cell 1] {
      if {[regexp {^in_value\[([0-9]+)\]$} $name -> bit]} { dict set inputs $bit "" }
    }
  }
  set rebuilt {}
  foreach bit [lsort -integer [dict keys $inputs]] {
    set net [$block findNet [bus_bit $input_base $bit]]
    if {$net ne "NULL" && [driver_of $net] ne ""} {
      dict set inputs $bit $net
      continue
    }
    set kept [[lindex [dict get $outputs 0] 0] findITerm A]
    set select [[driver_of [$kept getNet]] getInst]
    if {![string match sky130_fd_sc_hd__mux2_* [[$select getMaster] getName]]} {
      error "eco1: [bus_bit $input_base $bit] is gone and [$select getName] is no multiplexer, so the region would reach into the butterfly"
    }
    set legs {}
    foreach pin {A0 A1} {
      lassign [split_bit [[[$select findITerm $pin] getNet] getName]] leg_base leg_bit
      set leg [$block findNet [bus_bit $leg_base $bit]]
      if {$leg eq "NULL" || [driver_of $leg] eq ""} {
        error "eco1: [bus_bit $input_base $bit] and [bus_bit $leg_base $bit] are both gone"
      }
      lappend legs $pin $leg
    }
    set net [odb::dbNet_create $block "${unit}/eco1_in_value_$bit"]
    set mux [odb::dbInst_create $block [$select getMaster] "${unit}/eco1_in_mux_$bit"]
    foreach {pin leg} $legs { [$mux findITerm $pin] connect $leg }
    [$mux findITerm S] connect [[$select findITerm S] getNet]
    [$mux findITerm X] connect $net
    lappend rebuilt $mux
    dict set inputs $bit $net
    puts "eco1: $unit input bit $bit rebuilt from [join [lmap {pin leg} $legs {$leg getName}] { and }]"
  }

  # Replace the body
  # The truncation is cut from the kept buffers, which placement marked as
  # dont_touch and which are marked again afterwards. The patch cells are
  # created with the unit's prefix, so that timing reports still find them,
  # and the module's single-bit wires keep their RTL names (saturated,
  # round_up), so that a later revision can take them up.
  set nets {}
  foreach bit [dict keys $outputs] {
    lassign [dict get $outputs $bit] buffer register
    set net [odb::dbNet_create $block "${unit}/eco1_out_value_$bit"]
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setDoNotTouch 1
    dict set nets "out_value\[$bit\]" $net
  }
  dict for {bit net} $inputs {
    dict set nets "in_value\[$bit\]" $net
  }
  set cells $rebuilt
  set index 0
  foreach cell $patch {
    lassign $cell master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no master $master_name" }
    set inst [odb::dbInst_create $block $master "${unit}/eco1_cell_$index"]
    foreach {pin name} $pins {
      if {![dict exists $nets $name]} {
        set net_name "${unit}/eco1_net_[dict size $nets]"
        if {[name_rank $name] == 1} {
          set net_name "${unit}/[string map {[ \\[ ] \\]} $name]"
        }
        dict set nets $name [odb::dbNet_create $block $net_name]
      }
      [$inst findITerm $pin] connect [dict get $nets $name]
    }
    lappend cells $inst
    incr index
  }
  dict set region $unit $cells
  puts "eco1: $unit body replaced by [llength $cells] cells, [dict size $outputs] output buffers kept"
}

# Sweep dead gates
# A driver whose every load went away with the old body is removed, and so
# on backwards through its own inputs.
set swept 0
set work {}
dict for {name pins} $pins_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [llength $pins] > 1} {
    lappend work $net
  }
}
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set driver [driver_of $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} continue
  set inst [$driver getInst]
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
  }
  puts "eco1: [$inst getName] swept"
  odb::dbInst_destroy $inst
  incr swept
  foreach input $inputs {
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} { lappend work $input }
  }
}
puts "eco1: $swept dead cells swept"

# Choose the ECO box
# Each box is read from the base's report and the one nearest the output
# registers is taken.
set registers {}
dict for {unit insts} $units {
  foreach inst $insts {
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$term getInst] getMaster] isSequential]} { lappend registers [$term getInst] }
    }
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}
set eco_box ""
set boxes [open $::env(ECO_BOXES)]
while {[gets $boxes line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set box [lrange $line 0 3]
  set total 0
  foreach register $registers {
    incr total [box_distance $box {*}[centre $register]]
  }
  if {$eco_box eq "" || $total < $best} {
    set eco_box $box
    set best $total
  }
}
close $boxes
set worst 0
set sum 0
foreach register $registers {
  set distance [box_distance $eco_box {*}[centre $register]]
  set worst [expr {max($worst, $distance)}]
  incr sum $distance
}
puts [format "eco1: ECO box %s, %d output registers %.1f um outside it at most, %.1f um on average" \
  [lmap value $eco_box {expr {$value / double($dbu)}}] [llength $registers] [expr {$worst / double($dbu)}] \
  [expr {$sum / double($dbu) / [llength $registers]}]]

# Place the new cells in the box
# Each new cell starts at the mean of the pins it connects to, over a few
# rounds so that the chains inside the patch settle, and is then held
# inside the box.
set new_cells [concat {*}[dict values $region]]
dict for {unit cells} $region {
  foreach inst $cells { set position($inst) {0 0} }
}
proc neighbours {inst} {
  set points {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend points [$other getInst] }
    }
  }
  return $points
}
lassign $eco_box box_x0 box_y0 box_x1 box_y1
foreach inst $new_cells {
  set position($inst) [list [expr {($box_x0 + $box_x1) / 2}] [expr {($box_y0 + $box_y1) / 2}]]
  set linked($inst) [neighbours $inst]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sx 0
    set sy 0
    foreach other $linked($inst) {
      if {[info exists position($other)]} {
        lassign $position($other) x y
      } else {
        lassign [centre $other] x y
      }
      incr sx $x
      incr sy $y
    }
    set n [llength $linked($inst)]
    if {$n > 0} { set position($inst) [list [expr {$sx / $n}] [expr {$sy / $n}]] }
  }
}
foreach inst $new_cells {
  lassign $position($inst) x y
  set master [$inst getMaster]
  set x [expr {min(max($x, $box_x0), $box_x1 - [$master getWidth])}]
  set y [expr {min(max($y, $box_y0), $box_y1 - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect

# Legalize the new cells only
# Every start cell is locked, so that the routed wires around it stay valid.
proc legalize {cells_before} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $cells_before $name] 3]
    }
  }
}
legalize $cells_before

# Size the patch on placement parasitics
# The mapping knows no wires, and it leaves the saturation select driving
# every output bit from a small cell (2.7 ns of slew at the slow corner on
# the d3 base).
# Every start cell and net is marked dont_touch for the repair, so that it
# changes the patch alone, and the buffers it adds take the patch's prefix.
estimate_parasitics -placement
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touched $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $pins_before [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touched $net
  }
}
repair_design -slew_margin 30 -cap_margin 20

# Size the patch for setup with margin
# A later metal-only revision rebuilds the saturation select's data inputs
# from spare cells about 70 um away, which cost 0.29 ns at the slow corner on
# run r12's ECO 2 database (u_scale_q: +0.085 to -0.204 ns). Sizing the
# patch alone to 1 ns of margin on placement parasitics took u_scale_q from
# +0.399 to +0.859 ns there (probe on run r12's ECO 1 database: its select
# mux2i_2 and the repair buffer behind it grew to mux2i_4 and buf_4). Sizing
# only, since the patch's cells are all that may change.
repair_timing -setup -setup_margin 1.0 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 50
foreach object $touched {
  $object setDoNotTouch 0
}
set repair_index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] || $inst in $new_cells || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  $inst rename "u_fft/eco1_repair_$repair_index"
  lassign [$inst getLocation] x y
  $inst setLocation [expr {min(max($x, $box_x0), $box_x1 - [[$inst getMaster] getWidth])}] \
    [expr {min(max($y, $box_y0), $box_y1 - [[$inst getMaster] getHeight])}]
  lappend new_cells $inst
  set linked($inst) [neighbours $inst]
  incr repair_index
}
puts "eco1: $repair_index buffers added by the repair"
legalize $cells_before
check_placement -verbose

# Report the distances
# The distance of a new cell is taken to the farthest start cell that it
# connects to.
set outside 0
set worst_gap 0
set farthest 0.0
set mean 0.0
foreach inst $new_cells {
  lassign [centre $inst] x y
  set gap [box_distance $eco_box $x $y]
  if {$gap > 0} { incr outside }
  set worst_gap [expr {max($worst_gap, $gap)}]
  set reach 0
  foreach other $linked($inst) {
    if {$other in $new_cells} continue
    lassign [centre $other] ox oy
    set reach [expr {max($reach, abs($ox - $x) + abs($oy - $y))}]
  }
  set farthest [expr {max($farthest, $reach / double($dbu))}]
  set mean [expr {$mean + $reach / double($dbu) / [llength $new_cells]}]
}
puts [format "eco1: %d new cells placed, %d outside the box (at most %.1f um), farthest start cell %.1f um away, %.1f um on average" \
  [llength $new_cells] $outside [expr {$worst_gap / double($dbu)}] $farthest $mean]

# Measure the box against every start cell that the new cells connect to
set served {}
foreach inst $new_cells {
  foreach other [neighbours $inst] {
    if {$other ni $new_cells} { dict set served $other 1 }
  }
}
set worst 0
set sum 0
foreach other [dict keys $served] {
  set distance [box_distance $eco_box {*}[centre $other]]
  set worst [expr {max($worst, $distance)}]
  incr sum $distance
}
puts [format "eco1: the box serves %d start cells, %.1f um outside it at most, %.1f um on average" \
  [dict size $served] [expr {$worst / double($dbu)}] [expr {$sum / double($dbu) / [dict size $served]}]]

# Count the cells added and moved
proc count_changes {cells_before} {
  set added 0
  set moved 0
  set now [cell_state]
  dict for {name state} $now {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[lrange [dict get $cells_before $name] 0 2] ne [lrange $state 0 2]} {
      incr moved
    }
  }
  set removed 0
  dict for {name state} $cells_before {
    if {![dict exists $now $name]} { incr removed }
  }
  return [list $added $moved $removed]
}
proc check_count {tag cells_before limit} {
  lassign [count_changes $cells_before] added moved removed
  puts "eco1: $tag: $added cells added, $moved moved, $removed removed, [expr {$added + $moved}] counted against $limit"
  if {$added + $moved > $limit} {
    error "eco1: more than $limit cells added or moved"
  }
}
check_count placed $cells_before $cell_limit

# Take the wires off every net whose pins changed
proc changed_nets {pins_before} {
  set names {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}
set rerouted [changed_nets $pins_before]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $rerouted] nets to route"
# Keep the new wire on met1 to met3
# A later metal-only revision holds met4 and the vias above met3, so that it
# can rewire only nets without them. In run r12 ECO 1 had put a 21 um net of
# the scaling step (u_fft/u_scale_i/eco1_net_54) on met4. met4 loses all its
# capacity for the changed nets' guides; a top layer of met3 would stop the
# router on the SRAM pins, which lie on met4 (GRT-0029, probe on run r12's
# ECO 1 database).
set_global_routing_layer_adjustment met4 1.0
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/eco1_congestion.rpt

# Estimate slack and slew through the scaling steps
estimate_parasitics -global_routing
foreach unit [dict keys $units] {
  report_checks -through [get_pins $unit/*/X] -path_delay max -format end -digits 3
}
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 1.0} { puts [format "eco1: %s slew %.3f ns" [get_full_name $pin] $slew] }
  }
}

# Route the changed nets
detailed_route_retry $eco_dir/eco1_drc.rpt $eco_dir/eco1_route.log

# Repair the antennas of the changed nets and of every net that the route
# left over the rule (flow/eco_antenna.tcl)
eco_repair_antennas eco1 [changed_nets $pins_before] $eco_dir 15
check_count final $cells_before $cell_limit

# Hand the routed database to a session of its own
# That session routes again on met1 to met3 every net that this one's routes
# took onto met4, fills the rows and writes the final views
# (flow/eco_finish.tcl, flow/eco_low_route.tcl).
set changed [changed_nets $pins_before]
set list [open $eco_dir/eco1_changed_nets.txt w]
puts $list [join $changed "\n"]
close $list
set list [open $eco_dir/eco1_held_before.txt w]
puts $list [join [dict keys $held_before] "\n"]
close $list
write_db $eco_dir/eco1_routed.odb
exec env ECO_TAG=eco1 ECO_DIR=$eco_dir openroad -no_init -threads $::env(THREADS) -exit flow/eco_finish.tcl >@ stdout 2>@ stdout
