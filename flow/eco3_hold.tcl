# Hold slack at the new flops' inputs at one corner

set corner $::env(REPORT_CORNER)
set kit_corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
read_db $::env(REPORT_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$kit_corner.lib
read_liberty [dict get [list slow $::env(SRAM_FLOW_LIB) fast $::env(SRAM_FLOW_LIB_FAST)] $corner]
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Report each pin's worst hold and setup slack
# A search frees the paths of the one before, so each slack is read at once.
proc worst {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay]
  if {[llength $paths] == 0} {
    error "eco3_hold: no timed path to [get_full_name $pin]"
  }
  return [get_property [lindex $paths 0] slack]
}

foreach name $::env(HOLD_PINS) {
  set pin [get_pins $name]
  set hold [worst $pin min]
  set setup [worst $pin max]
  puts [format "eco3_hold: %s %s hold %.3f setup %.3f" $corner $name $hold $setup]
}
