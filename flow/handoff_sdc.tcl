# Constraints of one mode for hand-off
#
# HANDOFF_MODE names the mode (func, scan_shift, scan_capture) and its file
# under constraints/. Each mode is written in a session of its own, since
# OpenSTA adds the constraints of a second read_sdc to the first.

set mode $::env(HANDOFF_MODE)
if {[lsearch -exact {func scan_shift scan_capture} $mode] < 0} {
  error "handoff_sdc: unknown mode $mode"
}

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

# Read the mode's constraints after the tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write them out with every port and pin resolved
set sdc $::env(HANDOFF_DIR)/salp_pfb_$mode.sdc
puts "handoff_sdc: writing $sdc"
write_sdc -no_timestamp $sdc
