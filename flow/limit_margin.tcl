# Timing views with tightened capacitance limits

# Read each corner's views with every max_capacitance scaled by SCALE
# OpenSTA has no capacitance margin of its own, so copies of the Liberty
# files with scaled limits are written beside the flow's views and read in
# their place. The library names stay the same, so a session reads one
# scale only. CORNERS lists the corners to define, slow, fast or both.
proc read_views_with_cap_scale {corners scale} {
  set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  set views [dict create \
    slow [list $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib $::env(SRAM_FLOW_LIB)] \
    fast [list $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib $::env(SRAM_FLOW_LIB_FAST)]]
  define_corners {*}$corners
  set directory $::env(FLOW_DIR)/views/cap_scale_[format %.0f [expr {$scale * 100}]]
  file mkdir $directory
  foreach corner $corners {
    foreach library [dict get $views $corner] {
      set copy $directory/[file tail $library]
      set input [open $library]
      set output [open $copy.[pid] w]
      while {[gets $input line] >= 0} {
        if {[regexp {^(\s*max_capacitance\s*:\s*)([0-9.eE+-]+)(.*)$} $line -> head value tail]} {
          set line "$head[format %.6g [expr {$value * $scale}]]$tail"
        }
        puts $output $line
      }
      close $input
      close $output
      file rename -force $copy.[pid] $copy
      read_liberty -corner $corner $copy
    }
  }
  puts "limit_margin: capacitance limits at [format %.0f [expr {$scale * 100}]]% of the Liberty views for $corners"
}
