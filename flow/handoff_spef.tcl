# Parasitics for hand-off
#
# The same extraction as the closure stage's and the own timing checks':
# the kit's OpenRCX rules, the maximum set for the slow corner and the
# minimum set for the fast one, one file for each. Sign-off extracts its own.

set ::env(EXTRACT_DB) $::env(HANDOFF_DB)
set ::env(EXTRACT_SPEF) $::env(HANDOFF_DIR)/salp_pfb_CORNER.spef
puts "handoff_spef: extracting $::env(HANDOFF_DB) by flow/extract.tcl"
source [file join [file dirname [info script]] extract.tcl]
