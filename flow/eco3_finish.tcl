# Antenna check and outputs of a spliced database

read_db $::env(CHECK_DB)

# List the nets over the antenna rule
check_antennas -report_file $::env(CHECK_REPORT)
set channel [open $::env(CHECK_REPORT)]
set text [read $channel]
close $channel
foreach {line name} [regexp -all -inline -line {^Net: (\S+)} $text] {
  puts "eco3_finish: over $name"
}

# Write the final views
if {[info exists ::env(FINISH_DIR)]} {
  write_db $::env(FINISH_DIR)/6_final.odb
  write_def $::env(FINISH_DIR)/6_final.def
  write_verilog $::env(FINISH_DIR)/6_final.v
  puts "eco3_finish: wrote $::env(FINISH_DIR)/6_final.odb, .def and .v"
}
