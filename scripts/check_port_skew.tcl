# Clock arrival at the port registers

set corner $::env(CHECK_CORNER)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Load this corner's views only
set kit_corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$kit_corner.lib
read_liberty $::env(SRAM_FLOW_LIB)

# Read parasitics before the constraints, which measure the clock arrival
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "check_port_skew: $::env(CHECK_DB) at $kit_corner, parasitics from $parasitics"

# Clock buffers and inverters between a clock pin and its port, 0 where
# the pin does not reach a port
proc tree_depth {term} {
  set depth 0
  set net [$term getNet]
  for {set step 0} {$step < 50 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr step} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} { incr depth }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0 ? $depth : 0}]
}

# Find the clock pins of the registers behind each port group
# The resets are asynchronous, test_mode is held by case analysis, scan_en
# reaches every scan flop and scan_out is constant in functional mode, so
# none of them forms a port group.
set skipped {^(clk_core|pclk|rst_core_n|presetn|scan_en|test_mode|scan_out\[.*)$}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [get_name [$pin instance]] $pin
}
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {[regexp $skipped $name] || ![regexp {^([a-z]+)_} $name -> prefix]} continue
  dict lappend groups "$prefix [get_property $port direction]" $port
}
set members {}
foreach {group ports} $groups {
  if {[string match "* input" $group]} {
    set pins [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled]
  }
  set found {}
  foreach pin $pins {
    set inst [get_name [$pin instance]]
    if {[dict exists $clock_pins $inst]} {
      foreach clock_pin [dict get $clock_pins $inst] {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  dict set members $group [lmap name [lsort [dict keys $found]] { dict get $found $name }]
}

# Measure the arrival at each clock pin
# The figure is midway between the early and late arrival, which takes the
# 5% derate of the constraints out again.
proc measure {pin} {
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set depth [tree_depth [sta::sta_to_db_pin $pin]]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]
      || abs($late) > 1e6 || $depth == 0} {
    error "[get_full_name $pin] has no propagated clock through a tree ([llength $clocks] clocks, $depth buffers)"
  }
  return [list [get_name $clocks] [expr {($early + $late) / 2}]]
}

set failures 0
set arrivals {}
foreach {group pins} $members {
  if {[llength $pins] == 0} {
    puts "check_port_skew: $group ports reach no register"
    incr failures
  }
  foreach pin $pins {
    if {[catch {measure $pin} result]} {
      if {$failures < 10} { puts "check_port_skew: $result" }
      incr failures
      continue
    }
    lassign $result clock time
    dict lappend arrivals [list $group $clock] [list $time [get_full_name $pin]]
  }
}

# Report each group and each clock's port registers together
proc summary {entries} {
  set times [lmap entry $entries { lindex $entry 0 }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set off [expr {max($high - $mean, $mean - $low)}]
  return [format "%5d  %6.3f  %6.3f  %6.3f  %6.3f  %6.3f" [llength $times] $low $mean $high [expr {$high - $low}] $off]
}
puts "check_port_skew: insertion delay in ns at $kit_corner"
puts [format "%-12s %-9s %5s  %6s  %6s  %6s  %6s  %6s" group clock count min mean max spread offset]
set by_clock {}
set latest {}
foreach key [lsort [dict keys $arrivals]] {
  lassign $key group clock
  puts [format "%-12s %-9s %s" $group $clock [summary [dict get $arrivals $key]]]
  dict lappend by_clock $clock {*}[dict get $arrivals $key]
  dict set latest "$group $clock" [lindex [lsort -real -index 0 [dict get $arrivals $key]] end]
}
foreach clock [lsort [dict keys $by_clock]] {
  set unique [lsort -unique -index 1 [dict get $by_clock $clock]]
  puts [format "%-12s %-9s %s" "all ports" $clock [summary $unique]]
}
puts "check_port_skew: offset is the largest distance from the row's mean"
dict for {group entry} $latest {
  puts [format "check_port_skew: latest of %s at %.3f ns, %s" $group {*}$entry]
}

# Self-test: one register taken off its tree in memory must fail
if {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)} {
  set passed_before [expr {$failures == 0}]
  set pin [lindex [dict get $members "sdi input"] 0]
  set term [sta::sta_to_db_pin $pin]
  set port_net [[$block findBTerm clk_core] getNet]
  $term disconnect
  $term connect $port_net
  puts "check_port_skew: self-test moved [get_full_name $pin] onto the clk_core port net"
  set caught [catch {measure $pin} result]
  puts "check_port_skew: self-test [expr {$caught ? "caught" : "missed"}] it: $result"
  if {$passed_before && $caught} {
    puts "check_port_skew: SELF-TEST PASS"
    exit 0
  }
  puts "check_port_skew: SELF-TEST FAIL"
  exit 1
}

if {$failures > 0} {
  puts "check_port_skew: FAIL, $failures registers or groups without a measured arrival"
  exit 1
}
puts "check_port_skew: PASS"
