# Parasitics for hand-off

read_db $::env(HANDOFF_DB)

# Extract with the platform's rules
# The rules file holds one process corner (model 0), so the slow and fast
# files carry the same parasitics. They are written for the top's timing with
# the hand-off views, since sign-off extracts its own.
set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
puts "handoff_spef: extracting with $rules"
define_process_corner -ext_model_index 0 rcx_model_0
extract_parasitics -ext_model_file $rules -corner 0

# Write one file for each timing corner
foreach corner {slow fast} {
  set spef $::env(HANDOFF_DIR)/salp_pfb_$corner.spef
  puts "handoff_spef: writing $spef"
  write_spef $spef
}
