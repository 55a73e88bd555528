# Functional constraints for hand-off

read_db $::env(HANDOFF_DB)

# Load the slow corner's views
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_FLOW_LIB)

# Read parasitics before the constraints, which measure the clock arrival
if {$::env(HANDOFF_PARASITICS) eq "spef"} {
  read_spef $::env(HANDOFF_DIR)/salp_pfb_slow.spef
  report_parasitic_annotation
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# Read the functional constraints after the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Write them out with every port and pin resolved
set sdc $::env(HANDOFF_DIR)/salp_pfb.sdc
puts "handoff_sdc: writing $sdc"
write_sdc -no_timestamp $sdc
