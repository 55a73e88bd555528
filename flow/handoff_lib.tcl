# Timing model of one corner

set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)

# Load this corner's views only
# With both corners in one session, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the top. The SRAM view is the
# typical one at both corners, with the derate of environment.sdc.
set kit_corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$kit_corner.lib
read_liberty $::env(SRAM_FLOW_LIB)

# Read parasitics before the constraints, which measure the clock arrival
if {$::env(HANDOFF_PARASITICS) eq "spef"} {
  read_spef $::env(HANDOFF_DIR)/salp_pfb_$corner.spef
  report_parasitic_annotation
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# Read the functional constraints without input drivers
# write_timing_model adds the set_driving_cell delay into every arc from a
# clock or data input, and the top adds its own driver again. The model is
# written from a copy of the constraints without that command.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# Write the model
set lib $::env(HANDOFF_DIR)/salp_pfb_$corner.lib
puts "handoff_lib: writing $lib at $kit_corner"
write_timing_model -library_name salp_pfb_$corner -cell_name salp_pfb $lib
