# Clock slew check at the typical corner
#
# Sign-off limits the slew at every register's clock pin to 150 ps at the
# typical corner (specification, Clock tree). The flow times only the slow and
# fast corners, so this session reads the typical views on CHECK_DB, with
# CHECK_SPEF (the slow corner's extraction, whose wires are the most
# resistive) or, when CHECK_SPEF is "placement", placement parasitics. It
# fails when a clock pin is over CHECK_CLOCK_SLEW ns, by default the limit
# itself. The clock tree stage checks at 0.135 ns (10% under the limit) on
# placement parasitics, since its slowest leaves are split; the closure
# checks at the limit on the slow extraction, which reads 5 to 10 ps above
# sign-off (run r6: 0.150 ns where sign-off read 144.8 ps). On run r3's
# closed base with its slow extraction this check failed 229 pins, sign-off
# 230. CHECK_CLOCK_SLEW set low is the self-test.
read_db $::env(CHECK_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_FLOW_LIB)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
} else {
  read_spef $::env(CHECK_SPEF)
  set parasitics $::env(CHECK_SPEF)
}
set limit [expr {[info exists ::env(CHECK_CLOCK_SLEW)] ? $::env(CHECK_CLOCK_SLEW) : 0.150}]
puts "clock_slew_check: $::env(CHECK_DB) at the typical corner with $parasitics, limit $limit ns"

# Slew at each register clock pin, the worse of rise and fall
set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  error "clock_slew_check: no register clock pin found"
}
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      error "clock_slew_check: no $property at [get_full_name $pin]"
    }
    if {$value > $slew} { set slew $value }
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
}
puts [format "clock_slew_check: %d clock pins, worst %.3f ns at %s, %d over %s ns" \
  [llength $pins] $worst $worst_pin [llength $over] $limit]
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "clock_slew_check:   %.3f ns %s" [lindex $item 1] [lindex $item 0]]
}
if {[llength $over] > 0} {
  puts "clock_slew_check: FAILED"
  exit 1
}
puts "clock_slew_check: passed"
