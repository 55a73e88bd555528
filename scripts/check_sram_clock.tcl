# SRAM read capture clocks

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
puts "check_sram_clock: $::env(CHECK_DB) at $kit_corner, parasitics from $parasitics"
suppress_message STA 1010

# Driver pins from a clock pin up to its port, nearest first
# The list is empty when the pin does not reach a port through buffers and
# clock gates.
proc clock_drivers {pin} {
  set drivers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength $drivers] < 50} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    lappend drivers [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return {} }
    set net [$input getNet]
  }
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0 ? $drivers : {}}]
}

proc arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Registers and their clock pins
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict lappend clock_pins [get_name [$pin instance]] $pin
  }
}

# Lag of each capture register's clock behind one SRAM clock pin
# The capture clock is taken late and the SRAM clock early, and the
# difference of the two on their common path is credited back, as for a
# hold check. The limit is the largest hold time that the timer applies
# at the inputs of the same port. The SRAM view's hold times are negative
# (-0.056 ns), so the capture clock must lead the SRAM clock pin by that much.
proc measure {sram port} {
  set sram_clock [get_pins $sram/clk$port]
  set sram_drivers [clock_drivers $sram_clock]
  set cells [lmap pin $sram_drivers { get_property [get_cells -of_objects $pin] ref_name }]
  if {[lsearch -regexp $cells {__(clk)?(buf|inv)_}] < 0} {
    error "$sram/clk$port is not on a clock tree"
  }
  set sram_early [arrival $sram_clock min]

  set inputs [get_pins -quiet "$sram/addr$port* $sram/din$port* $sram/csb$port $sram/web$port $sram/wmask$port*"]
  set ends [find_timing_paths -path_delay min -to $inputs -group_path_count 1000 -endpoint_path_count 1]
  set holds {}
  foreach end $ends {
    if {[$end check_role] eq "hold"} { lappend holds [sta::time_sta_ui [$end margin]] }
  }
  if {[llength $holds] == 0} {
    error "$sram port $port has no hold check at its inputs"
  }
  set limit [tcl::mathfunc::max {*}$holds]

  set captures {}
  set ends [get_fanout -from [get_pins -quiet $sram/dout$port*] -endpoints_only -flat -trace_arcs enabled]
  foreach end $ends {
    set inst [get_name [$end instance]]
    if {[dict exists $::clock_pins $inst]} {
      lappend captures {*}[dict get $::clock_pins $inst]
    }
  }
  set lags {}
  foreach pin [lsort -unique $captures] {
    set drivers [clock_drivers $pin]
    set common ""
    foreach driver $drivers {
      if {$driver in $sram_drivers} {
        set common $driver
        break
      }
    }
    if {$common eq ""} {
      error "[get_full_name $pin] shares no clock path with $sram/clk$port"
    }
    set credit [expr {[arrival $common max] - [arrival $common min]}]
    set nominal [expr {([arrival $pin max] + [arrival $pin min] - [arrival $sram_clock max] - $sram_early) / 2}]
    lappend lags [list [expr {[arrival $pin max] - $sram_early - $credit}] [get_full_name $pin] $nominal]
  }
  set clock [expr {([arrival $sram_clock max] + $sram_early) / 2}]
  return [list $clock $limit [lsort -real -index 0 $lags]]
}

# Measure every SRAM port that is read
set failures 0
set results {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
puts "check_sram_clock: latest capture clock behind each SRAM clock pin, in ns at $kit_corner"
puts "check_sram_clock: lag with on-chip variation and common-path credit, nominal without"
puts [format "%-18s %4s  %6s  %9s  %6s  %6s  %7s  %s" sram port clock registers limit lag nominal register]
foreach sram [lsort $srams] {
  set read 0
  foreach port {0 1} {
    if {[catch {measure $sram $port} result]} {
      puts "check_sram_clock: $result"
      incr failures
      continue
    }
    lassign $result clock limit lags
    if {[llength $lags] == 0} {
      puts [format "%-18s %4s  %6.3f  %9d" $sram $port $clock 0]
      continue
    }
    incr read
    lassign [lindex $lags end] worst label nominal
    set verdict [expr {$worst <= $limit ? "ok" : "FAILED"}]
    puts [format "%-18s %4s  %6.3f  %9d  %6.3f  %6.3f  %7.3f  %s %s" \
      $sram $port $clock [llength $lags] $limit $worst $nominal $label $verdict]
    if {$worst > $limit} { incr failures }
    dict set results $sram,$port [list $limit $lags]
  }
  if {$read == 0} {
    puts "check_sram_clock: no read data of $sram was measured"
    incr failures
  }
}
if {[llength $srams] == 0} {
  puts "check_sram_clock: no SRAM found"
  incr failures
}

# Self-test: the register with the most margin, its clock slowed in memory by
# a large load on its clock net, must fail
if {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)} {
  set best ""
  dict for {key result} $results {
    lassign $result limit lags
    set candidate [concat [expr {[lindex $lags 0 0] - $limit}] [lindex $lags 0] [split $key ,]]
    if {$best eq "" || [lindex $candidate 0] < [lindex $best 0]} { set best $candidate }
  }
  lassign $best margin before label nominal sram port
  set net [get_nets -of_objects [get_pins $label]]
  set_load 1.5 $net
  puts [format "check_sram_clock: self-test put 1.5 pF on %s, the clock net of %s, whose lag was %.3f ns" \
    [get_full_name $net] $label $before]
  lassign [measure $sram $port] clock limit lags
  set after [lindex [lsearch -exact -index 1 -inline $lags $label] 0]
  lassign [lindex $lags end] worst worst_label
  set caught [expr {$after > $limit && $after - $before > 0.1}]
  puts [format "check_sram_clock: self-test %s it at %.3f ns, limit %.3f, worst of %s port %s now %.3f ns at %s" \
    [expr {$caught ? "caught" : "missed"}] $after $limit $sram $port $worst $worst_label]
  if {$caught} {
    puts "check_sram_clock: SELF-TEST PASS"
    exit 0
  }
  puts "check_sram_clock: SELF-TEST FAIL"
  exit 1
}

if {$failures > 0} {
  puts "check_sram_clock: FAIL, $failures SRAM ports over the limit or not measured"
  exit 1
}
puts "check_sram_clock: PASS"
