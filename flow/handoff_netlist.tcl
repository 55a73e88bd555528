# Hand-off netlists

read_db $::env(HANDOFF_DB)

# Find the cell types without signal pins
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

# Write the logic netlist without taps, fill and decaps
set netlist $::env(HANDOFF_DIR)/salp_pfb.v
puts "handoff_netlist: writing $netlist without [llength $physical_only] cell types that have no signal pins"
write_verilog -remove_cells $physical_only $netlist

# Write the netlist with supply pins and every cell
set pg_netlist $::env(HANDOFF_DIR)/salp_pfb.pg.v
puts "handoff_netlist: writing $pg_netlist"
write_verilog -include_pwr_gnd $pg_netlist
