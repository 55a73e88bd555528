# Saturation flag revision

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
puts "eco2: [dict size $cells_before] cells in the start database, filler aside"

# Take out the filler
remove_fillers

global_route -start_incremental -allow_congestion

# Read the revision's netlist
# The ORFS netlist of the patched copy is flattened by Yosys, so its names
# are hierarchical with dots. Yosys writes each connection between two
# names as a buffer function (.names A B, cover 1 1); such names are one
# net here.
proc find_name {name} {
  global alias
  while {[dict exists $alias $name] && [dict get $alias $name] ne $name} {
    set name [dict get $alias $name]
  }
  return $name
}
set file [open $::env(ECO_NETLIST)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set cells {}
set alias {}
set pair ""
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {$pair ne ""} {
    if {$words ne {1 1}} { error "eco2: .names $pair is not a buffer" }
    lassign $pair from to
    set from [find_name $from]
    set to [find_name $to]
    if {$from ne $to} { dict set alias $to $from }
    set pair ""
    continue
  }
  switch -- [lindex $words 0] {
    .subckt {
      set pins {}
      foreach word [lrange $words 2 end] {
        lappend pins {*}[split $word =]
      }
      lappend cells [list [lindex $words 1] $pins ""]
    }
    .cname {
      lset cells end 2 [lindex $words 1]
    }
    .names {
      if {[llength $words] != 3} { error "eco2: unexpected line '$line'" }
      set pair [lrange $words 1 2]
    }
    .model - .inputs - .outputs - .end - "" {}
    default {
      if {![string match #* [lindex $words 0]]} { error "eco2: unexpected line '$line'" }
    }
  }
}
unset text

# Index drivers and loads by net
set members {}
set drivers {}
set loads {}
set index 0
foreach cell $cells {
  lassign $cell master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco2: no master $master_name" }
  foreach {pin name} $pins {
    set net [find_name $name]
    dict set members $net $name 1
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set drivers $net [list $index $pin]
    } else {
      dict lappend loads $net [list $index $pin]
    }
  }
  incr index
}
dict for {name to} $alias {
  dict set members [find_name $name] $name 1
}
puts "eco2: [llength $cells] cells in the revision's netlist"

# Match names with the database
# A database name compares with slashes as dots and without escapes. Only
# names that come from the RTL are matched, since generated names (_123_)
# differ between runs.
proc plain_name {name} {
  return [string map {/ . \\ {}} $name]
}
proc rtl_name {name} {
  return [regexp {(^|\.)[A-Za-z][A-Za-z0-9_]*(\[[0-9]+\])?$} $name]
}
proc register_key {name} {
  return [lindex [split [plain_name $name] $] 0]
}
set db_nets {}
foreach net [$block getNets] {
  dict set db_nets [plain_name [$net getName]] $net
}
set db_insts {}
set db_prefix {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set db_insts [register_key [$inst getName]] $inst
  }
  set path [lrange [split [$inst getName] /] 0 end-1]
  for {set depth 1} {$depth <= [llength $path]} {incr depth} {
    set real [join [lrange $path 0 [expr {$depth - 1}]] /]
    dict set db_prefix [plain_name $real] $real
  }
}

# Name a new object after a netlist name, with the database's module path
proc database_name {name {leaf ""}} {
  global db_prefix
  set parts [split $name .]
  for {set depth [expr {[llength $parts] - 1}]} {$depth > 0} {incr depth -1} {
    set plain [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[dict exists $db_prefix $plain]} {
      set rest [join [lrange $parts $depth end] .]
      if {$leaf ne ""} { set rest $leaf }
      return "[dict get $db_prefix $plain]/[string map {[ \\[ ] \\]} $rest]"
    }
  }
  return [string map {[ \\[ ] \\]} [expr {$leaf ne "" ? $leaf : $name}]]
}
proc database_net {net} {
  global members db_nets
  foreach name [dict keys [dict get $members $net]] {
    if {[rtl_name $name] && [dict exists $db_nets $name]} {
      return [dict get $db_nets $name]
    }
  }
  return ""
}

# Sort the sequential cells
# A flop or macro of the netlist whose name the database holds is a start
# cell, and its outputs are the database's. The scan twin of each new flop
# is the master that the base's scan replacement chose most often for the
# same plain flop.
set new_flops {}
set kept_outputs {}
set twins {}
set index 0
foreach cell $cells {
  lassign $cell master_name pins cname
  set master [[ord::get_db] findMaster $master_name]
  if {[$master isSequential] || [$master isBlock]} {
    if {[dict exists $db_insts [register_key $cname]]} {
      set inst [dict get $db_insts [register_key $cname]]
      foreach {pin name} $pins {
        set term [$inst findITerm $pin]
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT" && $term ne "NULL" && [$term getNet] ne "NULL"} {
          dict set kept_outputs [find_name $name] [$term getNet]
        }
      }
      dict incr twins "$master_name [[$inst getMaster] getName]"
    } elseif {[$master isSequential]} {
      lappend new_flops $index
    } else {
      error "eco2: macro $cname is not in the database"
    }
  }
  incr index
}
set twin {}
dict for {pair count} $twins {
  lassign $pair plain scan
  if {![dict exists $twin $plain] || $count > [lindex [dict get $twin $plain] 1]} {
    dict set twin $plain [list $scan $count]
  }
}
puts "eco2: [llength $new_flops] new flops: [lmap index $new_flops {lindex [lindex $cells $index] 2}]"

# Find the rectification region
# This revision only adds logic, so a signal changes exactly where it
# depends on a new flop. The change spreads forward from the new flops'
# outputs through gates and stops at a net that the database already holds
# (its driver is replaced) and at a start flop's input (that pin is driven
# again). These points are where the old netlist is rectified, in the sense
# of "Error Correction by Boolean Decomposition", section "Using Boolean
# Decomposition for Circuit Rectification"; their new functions are taken
# from the revision's netlist, and every net of the start database that
# carries one of its RTL signals is reused as the subgraph it stands for
# (section "The Rectification Method"), so that a cone is copied only back
# to such nets.
set changed {}
set replaced {}
set redriven {}
set work {}
foreach index $new_flops {
  foreach {pin name} [lindex [lindex $cells $index] 1] {
    if {$pin in {Q Q_N}} { lappend work [find_name $name] }
  }
}
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[dict exists $changed $net]} continue
  dict set changed $net 1
  if {![dict exists $loads $net]} continue
  foreach load [dict get $loads $net] {
    lassign $load index pin
    lassign [lindex $cells $index] master_name pins cname
    set master [[ord::get_db] findMaster $master_name]
    if {[$master isSequential] || [$master isBlock]} {
      if {$index ni $new_flops} { lappend redriven [list $index $pin $net] }
      continue
    }
    foreach {output name} $pins {
      if {[[$master findMTerm $output] getIoType] ne "OUTPUT"} continue
      set next [find_name $name]
      if {[database_net $next] ne ""} {
        dict set changed $next 1
        dict set replaced $next 1
      } else {
        lappend work $next
      }
    }
  }
}
puts "eco2: [dict size $changed] changed nets, [dict size $replaced] database nets driven again, [llength $redriven] start flop pins driven again"

# Copy the cones
# A net that is unchanged and held by the database ends the copy. The new
# cells take names under their module's prefix with eco2_ in front.
set built {}
set new_cells {}
set cell_count 0
set dead {}
proc build_net {net} {
  global built changed kept_outputs drivers cells new_cells cell_count block new_flops dead
  if {[dict exists $built $net]} { return [dict get $built $net] }
  if {![dict exists $changed $net]} {
    if {[dict exists $kept_outputs $net]} { return [dict get $kept_outputs $net] }
    set existing [database_net $net]
    if {$existing ne ""} {
      dict set built $net $existing
      return $existing
    }
  }
  if {![dict exists $drivers $net]} {
    error "eco2: $net has no driver in the netlist and no net in the database"
  }
  lassign [dict get $drivers $net] index
  if {$index in $new_flops} { error "eco2: $net is read before its flop exists" }
  set db_net [database_net $net]
  if {$db_net eq "" || ![dict exists $changed $net]} {
    set db_net [odb::dbNet_create $block [database_name $net "eco2_net_[incr cell_count]"]]
  } else {
    set old [driver_of $db_net]
    if {$old ne ""} {
      lappend dead [$old getInst]
      $old disconnect
    }
  }
  dict set built $net $db_net
  lassign [lindex $cells $index] master_name pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [database_name $net "eco2_cell_[incr cell_count]"]]
  lappend new_cells $inst
  foreach {pin name} $pins {
    set target [find_name $name]
    if {$target eq $net} {
      [$inst findITerm $pin] connect $db_net
    } elseif {[[[$inst getMaster] findMTerm $pin] getIoType] ne "OUTPUT"} {
      [$inst findITerm $pin] connect [build_net $target]
    }
  }
  return $db_net
}
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# Create the new flops as scan flops
# Clock and reset pins are joined later to the leaf net of the nearest start
# flop on the same signal, so they stay open here.
set flops {}
foreach index $new_flops {
  lassign [lindex $cells $index] master_name pins cname
  if {![dict exists $twin $master_name]} { error "eco2: no scan twin known for $master_name" }
  set scan_master [lindex [dict get $twin $master_name] 0]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] [database_name $cname]]
  lappend new_cells $inst
  dict set flops $index $inst
  foreach {pin name} $pins {
    if {$pin in {Q Q_N}} {
      set net [find_name $name]
      set db_net [odb::dbNet_create $block [database_name [lindex [split $cname $] 0]]]
      [$inst findITerm $pin] connect $db_net
      dict set built $net $db_net
    }
  }
  puts "eco2: new flop [$inst getName] ($scan_master)"
}

# Read the cell functions for simulation
set functions {}
set liberty [open $::env(ECO_LIBERTY)]
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> lib_cell]} continue
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> lib_pin]} continue
  if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    set expression ""
    set operand 0
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^()+*]} $function] {
      set starts [regexp {^([A-Za-z_01(!])} $token]
      if {$operand && $starts} { append expression " & " }
      switch -- $token {
        ! { append expression "~" }
        + - | { append expression " | " }
        * - & { append expression " & " }
        ^ { append expression " ^ " }
        ( - ) { append expression $token }
        0 { append expression "0" }
        1 { append expression "-1" }
        default { append expression "\$value($token)" }
      }
      set operand [regexp {^([A-Za-z_01)])} $token]
    }
    dict set functions $lib_cell $lib_pin $expression
  }
}
close $liberty

# Simulate a net of the database or of the netlist on random words
# Both sides draw the same word for the same start flop output or port, and
# a new flop's output is a free word of its own.
proc leaf_word {leaf} {
  global leaf_words
  if {![dict exists $leaf_words $leaf]} {
    set word 0
    for {set part 0} {$part < 4} {incr part} {
      set word [expr {($word << 16) | int(rand() * 65536)}]
    }
    dict set leaf_words $leaf $word
  }
  return [dict get $leaf_words $leaf]
}
proc evaluate {master_name pin inputs} {
  global functions
  array set value $inputs
  return [expr [dict get $functions $master_name $pin]]
}
proc database_word {net} {
  global database_words
  if {[dict exists $database_words $net]} { return [dict get $database_words $net] }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  if {$port ne ""} {
    set word [leaf_word "port $port"]
  } else {
    set driver [driver_of $net]
    if {$driver eq ""} { error "eco2: [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set word [leaf_word "reg [register_key [$inst getName]] [[$driver getMTerm] getName]"]
    } else {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend inputs [[$term getMTerm] getName] [database_word [$term getNet]]
        }
      }
      set word [evaluate [$master getName] [[$driver getMTerm] getName] $inputs]
    }
  }
  dict set database_words $net $word
  return $word
}
proc netlist_word {net} {
  global netlist_words drivers cells
  if {[dict exists $netlist_words $net]} { return [dict get $netlist_words $net] }
  if {![dict exists $drivers $net]} {
    set word [leaf_word "port $net"]
  } else {
    lassign [dict get $drivers $net] index pin
    lassign [lindex $cells $index] master_name pins cname
    set master [[ord::get_db] findMaster $master_name]
    if {[$master isSequential] || [$master isBlock]} {
      set word [leaf_word "reg [register_key $cname] $pin"]
    } else {
      set inputs {}
      foreach {input name} $pins {
        if {[[$master findMTerm $input] getIoType] ne "OUTPUT"} {
          lappend inputs $input [netlist_word [find_name $name]]
        }
      }
      set word [evaluate $master_name $pin $inputs]
    }
  }
  dict set netlist_words $net $word
  return $word
}

# Rectify a changed database net with one gate where that is enough
# The old cone is kept as the subgraph g and the new function is tried as
# g OR q, g AND q and g AND NOT q, q being one new flop output, over 512
# random patterns. This is the decomposition of "Error Correction by
# Boolean Decomposition", section "A BDD-based Decomposition Algorithm",
# with the old net as the reused subterm: a match adds one gate and
# removes nothing, and the equivalence check of the sign-off proves the
# result. A net that no such form fits gets its whole new cone.
# The gate goes on the last buffered copy of the net, by its real loads.
# Placement buffered the read data of bits 11:8 from the coefficient read
# logic by the south edge up to the bridge, and a gate on the first copy
# sat 750 to 840 um from the status box, with repeaters on the new bits.
proc last_copy {net} {
  while {[llength [$net getBTerms]] == 0} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[[$term getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {![regexp {__(clk)?buf_[0-9]+$} [[[$load getInst] getMaster] getName]]} break
    set output [[$load getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} break
    set net [$output getNet]
  }
  return $net
}
set new_outputs {}
foreach index $new_flops {
  foreach {pin name} [lindex [lindex $cells $index] 1] {
    if {$pin in {Q Q_N}} { lappend new_outputs [list [find_name $name] "reg [register_key [lindex [lindex $cells $index] 2]] $pin"] }
  }
}
expr {srand(1)}
set gates {or sky130_fd_sc_hd__or2_1 and sky130_fd_sc_hd__and2_1 and_not sky130_fd_sc_hd__and2b_1}
foreach net [dict keys $replaced] {
  set db_net [database_net $net]
  set forms {}
  foreach output $new_outputs {
    foreach form {or and and_not} { lappend forms [list $form {*}$output] }
  }
  for {set round 0} {$round < 8 && [llength $forms] > 0} {incr round} {
    set leaf_words {}
    set database_words {}
    set netlist_words {}
    set mask 0xFFFFFFFFFFFFFFFF
    set target [expr {[netlist_word $net] & $mask}]
    set old [database_word $db_net]
    set kept {}
    foreach form $forms {
      lassign $form kind output leaf
      set word [leaf_word $leaf]
      switch $kind {
        or { set result [expr {($old | $word) & $mask}] }
        and { set result [expr {($old & $word) & $mask}] }
        and_not { set result [expr {($old & ~$word) & $mask}] }
      }
      if {$result == $target} { lappend kept $form }
    }
    set forms $kept
  }
  if {[llength $forms] == 0} {
    puts "eco2: [$db_net getName] takes its new cone"
    continue
  }
  lassign [lindex $forms 0] kind output
  set copy [last_copy $db_net]
  set base [odb::dbNet_create $block [database_name $net "eco2_net_[incr cell_count]"]]
  set driver [driver_of $copy]
  $driver disconnect
  $driver connect $base
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $gates $kind]] [database_name $net "eco2_cell_[incr cell_count]"]]
  lappend new_cells $gate
  if {$kind eq "and_not"} {
    [$gate findITerm B] connect $base
    [$gate findITerm A_N] connect [dict get $built $output]
  } else {
    [$gate findITerm A] connect $base
    [$gate findITerm B] connect [dict get $built $output]
  }
  [$gate findITerm X] connect $copy
  dict set built $net $db_net
  puts "eco2: [$db_net getName] rectified as its old cone $kind [lindex $output 0], on [$copy getName]"
}

# Drive the new flops' inputs and the changed database nets
dict for {index inst} $flops {
  foreach {pin name} [lindex [lindex $cells $index] 1] {
    if {$pin in {CLK RESET_B SET_B Q Q_N}} continue
    [$inst findITerm $pin] connect [build_net [find_name $name]]
  }
}
foreach net [dict keys $replaced] {
  build_net $net
}
foreach item $redriven {
  lassign $item index pin net
  set inst [dict get $db_insts [register_key [lindex [lindex $cells $index] 2]]]
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect [build_net $net]
  puts "eco2: [$inst getName]/$pin driven again"
}
puts "eco2: [llength $new_cells] cells created"

# Sweep dead gates
# A driver that was cut from its net, or whose every load went away with
# the old cones, is removed, and so on backwards through its own inputs.
proc is_dead {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return 0 }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} { return 0 }
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getBTerms]] > 0} { return 0 }
  }
  return 1
}
set work $dead
dict for {name pins} $pins_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [llength $pins] > 1} {
    lappend work [[lindex [$net getITerms] 0] getInst]
  }
}
set swept 0
while {[llength $work] > 0} {
  set inst [lindex $work 0]
  set work [lrange $work 1 end]
  if {[lsearch -exact $new_cells $inst] >= 0 || ![is_dead $inst]} continue
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [$term getNet] ni $inputs} { lappend inputs [$term getNet] }
  }
  puts "eco2: [$inst getName] swept"
  odb::dbInst_destroy $inst
  incr swept
  foreach net $inputs {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend work [[lindex [$net getITerms] 0] getInst]
    }
  }
}
puts "eco2: $swept dead cells swept"

# Read the ECO boxes
set eco_boxes {}
set boxes [open $::env(ECO_BOXES)]
while {[gets $boxes line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend eco_boxes [lrange $line 0 3]
}
close $boxes
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

# Place the new cells in the boxes
# Each new cell starts at the mean of the pins it connects to, over a few
# rounds, leaving out clock, reset and other nets of more than 20 pins. It
# is then held inside the box nearest to its module's start cells, so that
# the flags and their logic sit by the status register and the element
# flag by the FFT outputs. The hold keeps a quarter of the box's smaller
# side, at most 25 um, from its edge, since cells held at one edge point
# spread about 70 um when legalized on the d3 base, and half of them left
# the box.
proc neighbours {inst} {
  set points {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 20} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend points [$other getInst] }
    }
  }
  return $points
}
foreach inst $new_cells {
  set linked($inst) [neighbours $inst]
}
foreach inst $new_cells {
  set position($inst) {0 0}
  set sx 0
  set sy 0
  set n 0
  foreach other $linked($inst) {
    if {$other in $new_cells} continue
    lassign [centre $other] x y
    incr sx $x
    incr sy $y
    incr n
  }
  if {$n > 0} { set position($inst) [list [expr {$sx / $n}] [expr {$sy / $n}]] }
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
proc nearest_box {x y} {
  global eco_boxes
  set best ""
  foreach box $eco_boxes {
    set distance [box_distance $box $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  return $best
}
set module_sum {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  set module [file dirname [$inst getName]]
  lassign [centre $inst] x y
  lassign [expr {[dict exists $module_sum $module] ? [dict get $module_sum $module] : {0 0 0}}] sx sy n
  dict set module_sum $module [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
}
foreach inst $new_cells {
  lassign $position($inst) x y
  set module [file dirname [$inst getName]]
  if {$module ne "." && [dict exists $module_sum $module]} {
    lassign [dict get $module_sum $module] sx sy n
    lassign [nearest_box [expr {$sx / $n}] [expr {$sy / $n}]] x0 y0 x1 y1
  } else {
    lassign [nearest_box $x $y] x0 y0 x1 y1
  }
  set inset [expr {min(25 * $dbu, min($x1 - $x0, $y1 - $y0) / 4)}]
  set master [$inst getMaster]
  set x [expr {min(max($x, $x0 + $inset), $x1 - $inset - [$master getWidth])}]
  set y [expr {min(max($y, $y0 + $inset), $y1 - $inset - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Join the new flops' clock and reset pins
# A reset or set pin takes the net of the same pin on the nearest start flop
# whose pin the netlist puts on the same signal, within its own module where
# there is one. A clock pin takes a leaf of the same signal that has room
# under the clock slew limit: the base tree's leaves drive up to 30
# registers each and the fullest reach the limit with nothing to spare
# (specification, Clock tree). In run r5c the nearest-flop rule put one flag
# flop on clknet_leaf_95 (30 registers, 0.149 ns at the typical corner by the
# clock slew check) and four on clknet_leaf_37 (25 registers, 0.127 ns), and
# sign-off failed 31 clock pins of the two leaves at up to 155 ps. A clock
# pin therefore weighs the leaves of the start flops on its signal within
# 100 um of it (within the nearest one's distance when none is that close),
# tries itself on each, and stays on the one whose worst input pin slew at
# the slow corner on placement parasitics is the lowest. The flops join one
# after another, so each sees the ones before. No clock buffer is added.
proc leaf_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        error "eco2: no $property at [get_full_name $pin]"
      }
      if {$value > $worst} { set worst $value }
    }
  }
  return $worst
}
set leaf_reach [expr {100 * $dbu}]
dict for {index inst} $flops {
  foreach {pin name} [lindex [lindex $cells $index] 1] {
    if {$pin ni {CLK RESET_B SET_B}} continue
    set signal [find_name $name]
    lassign [centre $inst] x y
    set siblings {}
    foreach same_module {1 0} {
      foreach load [dict get $loads $signal] {
        lassign $load other other_pin
        set other_name [register_key [lindex [lindex $cells $other] 2]]
        if {$other_pin ne $pin || ![dict exists $db_insts $other_name]} continue
        set sibling [dict get $db_insts $other_name]
        if {$same_module && [file dirname [$sibling getName]] ne [file dirname [$inst getName]]} continue
        lassign [centre $sibling] sx sy
        lappend siblings [list $sibling [expr {abs($sx - $x) + abs($sy - $y)}]]
      }
      if {[llength $siblings] > 0} break
    }
    if {[llength $siblings] == 0} { error "eco2: no start flop shares $pin of [$inst getName]" }
    set siblings [lsort -integer -index 1 $siblings]
    lassign [lindex $siblings 0] best best_distance
    set term [$inst findITerm $pin]
    if {$pin eq "CLK"} {
      # One candidate a leaf, the nearest of its flops
      set reach [expr {max($leaf_reach, $best_distance)}]
      set candidates {}
      foreach item $siblings {
        lassign $item sibling distance
        if {$distance > $reach} break
        set net [[$sibling findITerm $pin] getNet]
        if {![dict exists $candidates [$net getName]]} {
          dict set candidates [$net getName] [list $sibling $distance $net]
        }
      }
      set best_slew ""
      set tried {}
      dict for {net_name candidate} $candidates {
        lassign $candidate sibling distance net
        $term connect $net
        estimate_parasitics -placement
        set slew [leaf_slew $net]
        $term disconnect
        lappend tried [format "%s %.3f" $net_name $slew]
        if {$best_slew eq "" || $slew < $best_slew} {
          set best $sibling
          set best_distance $distance
          set best_slew $slew
        }
      }
      puts "eco2: [$inst getName]/CLK leaves tried (worst slew at the slow corner, ns): [join $tried {; }]"
    }
    $term connect [[$best findITerm $pin] getNet]
    puts [format "eco2: %s/%s on %s of %s, %.1f um away" [$inst getName] $pin \
      [[[$best findITerm $pin] getNet] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}

# Walk the scan chains
# Chain i runs from scan_in[i] through each flop's SCD and Q to the gate of
# scan_out[i], through any buffers that the port and hold repairs put on
# the way. Each step keeps the pin at which the path arrives, the next
# flop's SCD or the gate's input.
proc chain_step {net depth} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SCD"} { return [list $inst $term] }
    if {[string match {*scan_out*} [$inst getName]]} { return [list "" $term] }
    if {$depth < 8 && [regexp {__(buf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      set found [chain_step $output [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
proc scan_chains {} {
  global chain_entry
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "eco2: no port scan_in\[$chain\]" }
    set net [$port getNet]
    set members {}
    while {1} {
      set step [chain_step $net 0]
      if {$step eq ""} { error "eco2: chain $chain breaks after [llength $members] flops" }
      lassign $step inst term
      if {$inst eq ""} {
        dict set chain_entry end$chain $term
        break
      }
      dict set chain_entry $inst $term
      lappend members $inst
      set net [[$inst findITerm Q] getNet]
    }
    lappend chains $members
  }
  return $chains
}
proc chain_spread {chains} {
  set lengths [lmap members [lrange $chains 0 6] {llength $members}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  return [list $lengths [expr {100.0 * ($longest - $shortest) / $longest}]]
}
set chains [scan_chains]
lassign [chain_spread $chains] lengths spread
puts [format "eco2: clk_core chains before %s, spread %.2f%%" $lengths $spread]

# Insert the new flops into the chains
# Each new flop joins a chain that holds a start flop on the same clock
# signal, takes the scan enable of the flop before it and is spliced in at
# the next flop's scan input. The nearest place whose neighbours sit on the
# new flop's own clock leaf and are joined directly is taken first, so that
# neither shift path gains skew or loses a hold buffer. Placed after a flop
# of the ungated clock, a flop on the access clock missed hold in shift by
# 0.04 ns at the fast corner. Splicing at the scan input leaves a hold
# buffer that also drives the next flop's D (line_re to delayed_re in the
# FFT delay lines) on its net, where moving the buffer's input changed the
# function and failed the equivalence check.
set chain_of {}
set next_of {}
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  foreach member $members next [concat [lrange $members 1 end] [list end$chain]] {
    dict set chain_of $member $chain
    dict set next_of $member $next
  }
}
proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}
dict for {index inst} $flops {
  set clock [find_name [dict get [lindex [lindex $cells $index] 1] CLK]]
  set chain_set {}
  foreach load [dict get $loads $clock] {
    set other_name [register_key [lindex [lindex $cells [lindex $load 0]] 2]]
    if {[dict exists $db_insts $other_name] && [dict exists $chain_of [dict get $db_insts $other_name]]} {
      dict set chain_set [dict get $chain_of [dict get $db_insts $other_name]] 1
    }
  }

  # Rank the places by leaf and link, then by distance
  lassign [centre $inst] x y
  set leaf [clock_net $inst]
  set best ""
  dict for {member chain} $chain_of {
    if {![dict exists $chain_set $chain]} continue
    set follower [dict get $next_of $member]
    set direct [expr {[[$member findITerm Q] getNet] eq [[dict get $chain_entry $follower] getNet]}]
    set same [expr {[clock_net $member] eq $leaf}]
    set both [expr {$same && ![string match end* $follower] && [clock_net $follower] eq $leaf}]
    set rank [expr {$both && $direct ? 0 : ($same && $direct ? 1 : ($same ? 2 : 3))}]
    lassign [centre $member] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best eq "" || $rank < $best_rank || ($rank == $best_rank && $distance < $best_distance)} {
      set best $member
      set best_rank $rank
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco2: no chain for [$inst getName]" }

  # Splice the new flop in at the follower's scan input
  set chain [dict get $chain_of $best]
  set members [lindex $chains $chain]
  set follower [dict get $next_of $best]
  set entry [dict get $chain_entry $follower]
  set before [$entry getNet]
  $entry disconnect
  $entry connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $before
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  set chains [lreplace $chains $chain $chain [linsert $members [expr {[lsearch -exact $members $best] + 1}] $inst]]
  dict set chain_of $inst $chain
  dict set next_of $best $inst
  dict set next_of $inst $follower
  dict set chain_entry $inst [$inst findITerm SCD]
  puts [format "eco2: %s into chain %d after %s, %.1f um away, place rank %d" [$inst getName] $chain \
    [$best getName] [expr {$best_distance / double($dbu)}] $best_rank]
}
set chains [scan_chains]
lassign [chain_spread $chains] lengths spread
puts [format "eco2: clk_core chains after %s, spread %.2f%%" $lengths $spread]
if {$spread > 5.0} {
  error "eco2: clk_core chains differ by more than 5%"
}
dict for {index inst} $flops {
  if {![dict exists $chain_of $inst] || [lsearch -exact [lindex $chains [dict get $chain_of $inst]] $inst] < 0} {
    error "eco2: [$inst getName] is on no chain"
  }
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

# Repeat the long branches
# The flags sit by the status register, 1.2 to 1.4 mm from the FFT outputs
# that set them. Without repeaters those branches took 153 diodes in two
# antenna rounds on the d3 base and still broke the rule, on the FFT's own
# nets too. Each net that reaches new loads more than 600 um from its
# driver gets a buf_4 every 400 um or less on the straight line between
# them, and only its new loads move behind the last one.
set repeaters 0
set step [expr {400 * $dbu}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set far {}
  set sx 0
  set sy 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [dict exists $cells_before [[$term getInst] getName]]} continue
    if {[[$term getMTerm] getName] in {SCD SCE CLK RESET_B SET_B}} continue
    lassign [centre [$term getInst]] x y
    incr sx $x
    incr sy $y
    lappend far $term
  }
  if {[llength $far] == 0} continue
  set lx [expr {$sx / [llength $far]}]
  set ly [expr {$sy / [llength $far]}]
  lassign [centre [$driver getInst]] dx dy
  set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
  if {$distance < 600 * $dbu} continue
  set count [expr {int(ceil(double($distance) / $step)) - 1}]
  set source $net
  for {set i 1} {$i <= $count} {incr i} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "eco2_repeater_$repeaters"]
    set output [odb::dbNet_create $block "eco2_repeater_${repeaters}_net"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$dx + ($lx - $dx) * $i / ($count + 1)}] [expr {$dy + ($ly - $dy) * $i / ($count + 1)}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    set linked($buffer) {}
    set source $output
    incr repeaters
  }
  foreach term $far {
    $term disconnect
    $term connect $source
  }
  puts [format "eco2: %s reaches %d new loads %.0f um away, %d repeaters" [$net getName] [llength $far] \
    [expr {$distance / double($dbu)}] $count]
}
global_connect
legalize $cells_before

# Size the patch and repair its hold on placement parasitics
# Every start cell and net is marked dont_touch for the repair, so that it
# changes the patch alone, and the buffers it adds take the revision's
# prefix. The flags launch on the ungated clock and the read data loads on
# the later access clock, so their paths take hold buffers (0.00 ns of
# slack without them at the fast corner).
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
if {[catch {repair_timing -hold -hold_margin 0.05} message]} {
  puts "eco2: hold repair stopped: $message"
}
foreach object $touched {
  $object setDoNotTouch 0
}
set repair_index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] || $inst in $new_cells || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  $inst rename "eco2_repair_$repair_index"
  lappend new_cells $inst
  set linked($inst) [neighbours $inst]
  incr repair_index
}
puts "eco2: $repair_index buffers added by the repair"
legalize $cells_before
check_placement -verbose

# Report the distances
# The distance of a new cell is taken to the farthest start cell that it
# connects to.
set outside 0
set farthest 0.0
set mean 0.0
set stray [dict create repeaters {} cells {}]
foreach inst $new_cells {
  lassign [centre $inst] x y
  set gap [box_distance [nearest_box $x $y] $x $y]
  if {$gap > 0} {
    incr outside
    dict lappend stray [expr {[string match eco2_repeater_* [$inst getName]] ? "repeaters" : "cells"}] \
      [list [$inst getName] [expr {$gap / double($dbu)}]]
  }
  set reach 0
  foreach other $linked($inst) {
    if {$other in $new_cells} continue
    lassign [centre $other] ox oy
    set reach [expr {max($reach, abs($ox - $x) + abs($oy - $y))}]
  }
  set farthest [expr {max($farthest, $reach / double($dbu))}]
  set mean [expr {$mean + $reach / double($dbu) / [llength $new_cells]}]
}
puts [format "eco2: %d new cells placed, %d outside the boxes, farthest start cell %.1f um away, %.1f um on average" \
  [llength $new_cells] $outside $farthest $mean]
dict for {kind list} $stray {
  set gaps [lmap item $list {lindex $item 1}]
  set worst [tcl::mathfunc::max 0 {*}$gaps]
  puts [format "eco2: %d %s outside the boxes, at most %.1f um from the nearest box" [llength $list] \
    [expr {$kind eq "repeaters" ? "repeaters" : "other new cells"}] $worst]
  if {$kind eq "cells"} {
    foreach item $list {
      puts [format "eco2:   %s %.1f um outside" {*}$item]
    }
  }
}

# Measure each box against the start cells that its new cells connect to
foreach box $eco_boxes {
  set served {}
  foreach inst $new_cells {
    lassign [centre $inst] x y
    if {[box_distance $box $x $y] > 0} continue
    foreach other [neighbours $inst] {
      if {$other ni $new_cells} { dict set served $other 1 }
    }
  }
  if {[dict size $served] == 0} continue
  set worst 0
  set sum 0
  foreach other [dict keys $served] {
    set distance [box_distance $box {*}[centre $other]]
    set worst [expr {max($worst, $distance)}]
    incr sum $distance
  }
  puts [format "eco2: box %s serves %d start cells, %.1f um outside it at most, %.1f um on average" \
    [lmap value $box {expr {$value / double($dbu)}}] [dict size $served] [expr {$worst / double($dbu)}] \
    [expr {$sum / double($dbu) / [dict size $served]}]]
}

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
  puts "eco2: $tag: $added cells added, $moved moved, $removed removed, [expr {$added + $moved}] counted against $limit"
  if {$added + $moved > $limit} {
    error "eco2: more than $limit cells added or moved"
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
puts "eco2: [llength $rerouted] nets to route"
# Keep the new wire on met1 to met3
# A later metal-only revision holds met4 and the vias above met3, so that it
# can rewire only nets without them. In run r12 ECO 1 had put a 21 um net of
# the scaling step (u_fft/u_scale_i/eco1_net_54) on met4. met4 loses all its
# capacity for the changed nets' guides; a top layer of met3 would stop the
# router on the SRAM pins, which lie on met4 (GRT-0029, probe on run r12's
# ECO 1 database).
set_global_routing_layer_adjustment met4 1.0
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/eco2_congestion.rpt

# Estimate slack through the new flops
estimate_parasitics -global_routing
foreach inst [dict values $flops] {
  report_checks -to [get_pins [$inst getName]/D] -path_delay max -format end -digits 3
  report_checks -from [get_pins [$inst getName]/CLK] -path_delay max -format end -digits 3
}

# Route the changed nets
detailed_route_retry $eco_dir/eco2_drc.rpt $eco_dir/eco2_route.log

# Repair the antennas of the changed nets and of every net that the route
# left over the rule (flow/eco_antenna.tcl)
eco_repair_antennas eco2 [changed_nets $pins_before] $eco_dir 15
check_count final $cells_before $cell_limit

# Hand the routed database to a session of its own
# That session routes again on met1 to met3 every net that this one's routes
# took onto met4, fills the rows and writes the final views
# (flow/eco_finish.tcl, flow/eco_low_route.tcl).
set changed [changed_nets $pins_before]
set list [open $eco_dir/eco2_changed_nets.txt w]
puts $list [join $changed "\n"]
close $list
set list [open $eco_dir/eco2_held_before.txt w]
puts $list [join [dict keys $held_before] "\n"]
close $list
write_db $eco_dir/eco2_routed.odb
exec env ECO_TAG=eco2 ECO_DIR=$eco_dir openroad -no_init -threads $::env(THREADS) -exit flow/eco_finish.tcl >@ stdout 2>@ stdout
