# Clock tree figures

set corner $::env(CLOCK_CORNER)
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$::env(FLOW_DIR)/4_cts.odb"}]
read_db $database
set block [ord::get_db_block]

# Load this corner's views only
set kit_corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$kit_corner.lib
read_liberty [dict get [list slow $::env(SRAM_FLOW_LIB) fast $::env(SRAM_FLOW_LIB_FAST)] $corner]

# Read parasitics before the constraints, which measure the clock arrival
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics $::env(CLOCK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "clock_report: $database at $kit_corner, parasitics from $parasitics"

# Cells from a clock pin up to its port, nearest first
proc tree_cells {term} {
  set cells {}
  set net [$term getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength $cells] < 60} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return {} }
    set net [$input getNet]
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} { return {} }
  return [list [[lindex [$net getBTerms] 0] getName] $cells]
}

proc is_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

# Midway between the early and late arrival, without the derates
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || abs($late) > 1e6} { return "" }
  return [expr {($early + $late) / 2}]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%5d  %6.3f  %6.3f  %6.3f  %6.3f" [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Walk every register and SRAM clock pin to its port
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk0 clk1} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {[llength $pin] == 1} { lappend sinks $pin }
  }
}

set cells {}
set arrivals {}
set levels {}
set by_source {}
set unreached 0
foreach pin $sinks {
  set term [sta::sta_to_db_pin $pin]
  if {[is_gate [$term getInst]]} continue
  set walk [tree_cells $term]
  if {[llength $walk] == 0} { incr unreached; continue }
  lassign $walk port path
  set time [arrival $pin]
  if {$time eq ""} { incr unreached; continue }
  set gate ""
  foreach inst $path {
    dict set cells $port [$inst getName] [[$inst getMaster] getName]
    if {$gate eq "" && [is_gate $inst]} { set gate [$inst getName] }
  }
  set kind [expr {$gate eq "" ? "free" : "gated"}]
  if {[[[$term getInst] getMaster] isBlock]} { set kind sram }
  dict lappend arrivals "$port $kind" $time
  dict lappend levels "$port $kind" [llength $path]
  if {$gate ne ""} { dict lappend by_source "$port $gate" $time }
}

# Report the insertion delay by clock and kind of sink
puts "clock_report: insertion delay in ns at $kit_corner, port to clock pin"
puts [format "%-8s %-6s %5s  %6s  %6s  %6s  %6s  %s" clock sinks count min mean max spread levels]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key port kind
  set depth [lsort -integer -unique [dict get $levels $key]]
  puts [format "%-8s %-6s %s  %d to %d" $port $kind [stats [dict get $arrivals $key]] [lindex $depth 0] [lindex $depth end]]
}
foreach port [lsort -unique [lmap key [dict keys $arrivals] { lindex $key 0 }]] {
  set registers {}
  foreach kind {free gated} {
    if {[dict exists $arrivals "$port $kind"]} { lappend registers {*}[dict get $arrivals "$port $kind"] }
  }
  puts [format "%-8s %-6s %s" $port all [stats $registers]]
}
if {$unreached > 0} { puts "clock_report: $unreached clock pins without a tree to a port" }

# Report each gated subtree against the free registers
foreach key [lsort [dict keys $by_source]] {
  lassign $key port gate
  set free_mean [lindex [stats [dict get $arrivals "$port free"]] 2]
  set gate_pin [get_pins $gate/CLK]
  puts [format "clock_report: %-52s at %6.3f, registers %s, %+.3f from the free mean" $gate \
    [arrival $gate_pin] [stats [dict get $by_source $key]] [expr {[lindex [stats [dict get $by_source $key]] 2] - $free_mean}]]
}

# Count the tree cells by master
foreach port [lsort [dict keys $cells]] {
  set masters {}
  dict for {name master} [dict get $cells $port] {
    dict incr masters $master
  }
  set parts {}
  foreach master [lsort [dict keys $masters]] {
    lappend parts "[dict get $masters $master] [string map {sky130_fd_sc_hd__ ""} $master]"
  }
  puts "clock_report: $port tree cells [dict size [dict get $cells $port]]: [join $parts {, }]"
}

# Report the clock network power
# Activities default to the clock's two edges a period on clock nets.
report_power -digits 4
