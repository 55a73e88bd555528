# Closure stage check

# CHECK_DB is the routed database, CHECK_SPEF its extraction at CHECK_CORNER
# (flow/extract.tcl writes it). One corner per session, so that each reads
# only its own views. CHECK_ANTENNAS=1 also checks the antenna rule, which
# does not depend on the corner.
read_db $::env(CHECK_DB)
source flow/limit_margin.tcl
set corner $::env(CHECK_CORNER)
set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)}]
set block [ord::get_db_block]

# Margins to the sign-off limits
# The closure repairs to 80% of each capacitance limit and to 1.275 ns of
# slew, and to 0.05 ns of setup and 0.1 ns of hold slack, so that diodes
# and reroutes after its last repair stay inside these.
set cap_scale 0.9
set max_slew 1.35
set setup_floor 0.02
set hold_floor 0.05

# Tighten every limit for the self-test, which must then fail each figure
if {$self_test} {
  set cap_scale 0.3
  set max_slew 0.3
  set setup_floor 2.0
  set hold_floor 2.0
  puts "closure_check: self-test, limits tightened in memory"
}

read_views_with_cap_scale $corner $cap_scale
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
set_max_transition $max_slew [current_design]
puts "closure_check: $::env(CHECK_DB) at the $corner corner"

set failed {}
proc figure {name value limit pass} {
  set state [expr {$pass ? "pass" : "FAIL"}]
  puts [format "closure_check: %-6s %-16s %12s  (%s)  %s" $::corner $name $value $limit $state]
  if {!$pass} { lappend ::failed $name }
}

# Report the pins over a limit
proc violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators -digits 4
  set text [sta::redirect_string_end]
  set lines {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} { lappend lines [string trim $line] }
  }
  return $lines
}

# Check setup and hold
proc worst_slack {path_delay} {
  sta::redirect_string_begin
  report_worst_slack -$path_delay -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "closure_check: no $path_delay slack in '$text'"
  }
  return $slack
}
set setup [worst_slack max]
set hold [worst_slack min]
figure "setup slack" [format %.3f $setup] "ns, at least $setup_floor" [expr {$setup >= $setup_floor}]
figure "hold slack" [format %.3f $hold] "ns, at least $hold_floor" [expr {$hold >= $hold_floor}]

# Check slew and capacitance
set slew_pins [violators -max_slew]
set cap_pins [violators -max_capacitance]
figure "max slew" "[llength $slew_pins] pins" "over $max_slew ns" [expr {[llength $slew_pins] == 0}]
figure "max capacitance" "[llength $cap_pins] pins" "over [format %.0f [expr {$cap_scale * 100}]]% of limit" [expr {[llength $cap_pins] == 0}]
foreach line [concat [lrange $slew_pins 0 9] [lrange $cap_pins 0 9]] {
  puts "closure_check:   $line"
}

# Check antennas
# The self-test takes every diode off its net in memory first. The spare
# diodes are do-not-touch, which the database will not disconnect, and sit
# on their cluster's tie net, where they protect no gate, so they stay.
if {[info exists ::env(CHECK_ANTENNAS)] && $::env(CHECK_ANTENNAS)} {
  if {$self_test} {
    set removed 0
    set spare_diodes 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
      if {[$inst isDoNotTouch]} {
        incr spare_diodes
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
          $term disconnect
          incr removed
        }
      }
    }
    puts "closure_check: self-test, $removed diodes taken off their nets, $spare_diodes do-not-touch diodes left"
  }
  set antenna_nets [check_antennas -report_file $::env(REPORTS)/[file rootname [file tail $::env(CHECK_DB)]]_antenna_check.rpt]
  figure "antenna" "$antenna_nets nets" "over the ratio" [expr {$antenna_nets == 0}]
}

if {[llength $failed] > 0} {
  puts "closure_check: FAILED at the $corner corner: [join $failed {, }]"
  exit 1
}
puts "closure_check: passed at the $corner corner"
