# Last session of an ECO revision's layout (ECO 1 and ECO 2)
#
# Reads ECO_DIR/ECO_TAG_routed.odb, which the revision's script wrote after
# its route and antenna repair, with the nets that had wire on met4 or a via
# above met3 in the start database (ECO_TAG_held_before.txt) and the nets
# whose pins the revision changed (ECO_TAG_changed_nets.txt). Routes again on
# met1 to met3 every net that gained wire there (flow/eco_low_route.tcl; the
# first detailed route of this session, so that its top layer holds), gives
# the nets then over the antenna rule diodes and routes them again the same
# way, fills the rows and writes 6_final.odb, .def and .v once every pin of
# the changed nets is reached.

set tag $::env(ECO_TAG)
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/${tag}_routed.odb
source flow/eco_antenna.tcl
source flow/eco_low_route.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

proc read_names {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}
set held_before [dict create]
foreach name [read_names $eco_dir/${tag}_held_before.txt] { dict set held_before $name 1 }
puts "$tag: finish: [dict size $held_before] nets had wire on met4 or a via above met3 in the start database"

# Route the raised nets on met1 to met3
set_global_routing_layer_adjustment met4 1.0
eco_route_low $tag $held_before $eco_dir 2
eco_repair_antennas_low $tag $eco_dir 3
eco_route_low $tag $held_before $eco_dir 1

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement -verbose
global_connect

# Check the routes of the changed nets
# The database is written under a temporary name, and takes its own name
# only once every pin of those nets is reached.
set changed [read_names $eco_dir/${tag}_changed_nets.txt]
puts "$tag: checking the routes of [llength $changed] changed nets"
write_db $eco_dir/6_final.unchecked.odb
if {[catch {exec env CHECK_DB=$eco_dir/6_final.unchecked.odb CHECK_NETS=$eco_dir/${tag}_changed_nets.txt \
    openroad -python -no_init -exit flow/check_routes.py 2>@1} result]} {
  puts $result
  error "$tag: changed nets are not fully routed"
}
puts [lindex [split $result "\n"] end]
file rename -force $eco_dir/6_final.unchecked.odb $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
