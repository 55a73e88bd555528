# Slack of the metal-only revision's new paths at one corner

set corner $::env(REPORT_CORNER)
set kit_corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
read_db $::env(REPORT_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$kit_corner.lib
read_liberty [dict get [list slow $::env(SRAM_FLOW_LIB) fast $::env(SRAM_FLOW_LIB_FAST)] $corner]
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "eco3_paths: $::env(REPORT_DB), $kit_corner, mode func"

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {[llength $paths] == 0} { return "none" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Report the scaling steps into the FFT output registers
foreach step {i q} {
  set through [get_nets u_fft/u_scale_$step/saturated]
  puts "eco3_paths: $kit_corner scaling u_scale_$step setup [worst max -through $through] hold [worst min -through $through]"
}
set endpoints [get_pins -hierarchical {u_fft/out_i*/D u_fft/out_q*/D u_fft/out_saturated*/D}]
puts "eco3_paths: $kit_corner FFT output registers setup [worst max -to $endpoints] hold [worst min -to $endpoints]"

# Report every new net of the revision
set nets [get_nets eco3_*]
if {[llength $nets] == 0} {
  error "eco3_paths: no eco3_* net in the layout"
}
foreach net $nets {
  puts "eco3_paths: $kit_corner [get_full_name $net] setup [worst max -through $net] hold [worst min -through $net]"
}
