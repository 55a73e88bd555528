# Antenna repair after an ECO's incremental route
#
# Each round repairs the changed nets and every net that check_antennas names.
# repair_antennas takes every routed net, so the nets outside that set are
# marked special for the call, since it skips special nets, and are cleared
# again afterwards. An ECO's route also moves the wires of nets that the change
# leaves alone: in run r9, ECO 1's route took clock_gate_feed_10_net, a clock
# net with no changed pin, onto a met3 run at u_rotator/u_gate2/u_cell/CLK
# (side-area ratio 1,937 against 400). The repair of the changed nets alone
# left it, the script went on, and sign-off's antenna check failed. Rounds
# repair to the limit less MARGIN percent, as the base's antenna stage does,
# and the stage fails when any net is over the full rule after them.
# Needs diode_count, repair_antennas_held and detailed_route_retry
# (flow/detail_route_retry.tcl).

# Nets that check_antennas names, written to REPORT
proc eco_antenna_nets {report} {
  check_antennas -report_file $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)} $text] {
    lappend names $name
  }
  return [lsort -unique $names]
}

proc eco_repair_antennas {tag changed eco_dir margin} {
  set block [ord::get_db_block]
  set report $eco_dir/${tag}_antenna.rpt
  for {set round 1} {$round <= 3} {incr round} {
    set over [eco_antenna_nets $report]
    set targets [dict create]
    foreach name [concat $changed $over] { dict set targets $name 1 }
    set marked {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![dict exists $targets [$net getName]]} {
        $net setSpecial
        lappend marked $net
      }
    }
    set diodes [diode_count]
    repair_antennas_held -iterations 1 -ratio_margin $margin -allow_congestion
    foreach net $marked { $net clearSpecial }
    set added [expr {[diode_count] - $diodes}]
    puts "$tag: antenna round $round added $added diodes, [llength $over] nets over the rule before it: [lrange $over 0 9]"
    if {$added == 0} break
    detailed_route_retry $eco_dir/${tag}_antenna_drc.rpt $eco_dir/${tag}_route.log
  }
  set left [eco_antenna_nets $report]
  puts "$tag: [llength $left] nets over the antenna rule: [lrange $left 0 9]"
  if {[llength $left] > 0} {
    error "$tag: [llength $left] nets over the antenna rule after the rounds, see $report"
  }
}
