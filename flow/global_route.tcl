# Global routing

read_db $::env(FLOW_DIR)/4_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/legalize.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]

# Give the SRAM inputs a gate area
# The SRAM's LEF has no antenna values, so the checker would pass any wire
# into it. Each input pin gets the 0.06 um2 of the run-time LEF copy that
# sign-off reads, and antenna repair then treats the pin like a gate.
foreach master [[$block getDb] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
    foreach mterm [$cell getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        set model [expr {[$mterm hasDefaultAntennaModel] ? [$mterm getDefaultAntennaModel] : [$mterm createDefaultAntennaModel]}]
        $model addGateAreaEntry 0.06 NULL
      }
    }
  }
}

# Signals on met1 to met4, clocks on the two upper ones
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4

# Reserve tracks for via stacks and the corridor's straight met3 runs
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Check that the corridor's long leg has no met1
# Detailed placement puts met1 obstructions over it, open only at the
# repeater columns. The 0.8 met1 adjustment that stood here instead left 20%
# of met1, which took most of the bus (runs f1 and r1), and the detailed
# router ignores adjustments.
set met1 [[$block getTech] findLayer met1]
set leg_obstructions 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $met1} {
    incr leg_obstructions
  }
}
if {$leg_obstructions == 0} {
  error "global_route: no met1 obstruction over the corridor's long leg"
}
puts "global_route: $leg_obstructions met1 obstructions over the corridor's long leg"

# Route and keep the congestion of every layer
# The router's own pin access is left for detailed routing: with it loaded
# here, each antenna round recomputed the access of every row that got a
# diode, and the second round had not ended after 35 minutes.
# Detailed routing starts only from a route without overflow, so the stage
# stops on any (GRT_ALLOW_CONGESTION=0, the Makefile's default). With 1 the
# route goes on after five rounds, for diagnosis.
set congestion_args {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  lappend congestion_args -allow_congestion -congestion_iterations 5
}
global_route -congestion_report_file $::env(REPORTS)/5_grt_congestion.rpt -verbose {*}$congestion_args
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew and capacitance on routed parasitics
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_grt_congestion_repair.rpt {*}$congestion_args

# Repair setup, then hold
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_grt_congestion_timing.rpt {*}$congestion_args

# Repair antennas with jumpers ahead of detailed routing
# The global route's antenna check is pessimistic (1,246 violations here in
# run e1 against 851 after detailed routing in run d2), and diode repair at
# this stage placed 6,611 diodes, whose incremental route had not ended after
# 35 minutes. Jumpers change only the routes, with a 10% ratio margin, so
# that detailed routing takes them in its one run; the diodes follow in the
# antenna stage after it.
check_antennas -report_file $::env(REPORTS)/5_grt_antenna_before.rpt
repair_antennas -jumper_only -iterations 1 -ratio_margin 15 {*}[lrange $congestion_args 0 0]
check_antennas -report_file $::env(REPORTS)/5_grt_antenna.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(FLOW_DIR)/5_1_grt.odb
