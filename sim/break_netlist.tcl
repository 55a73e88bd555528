# Faulty netlist copies for the simulation self-tests

# Only the connectivity is needed, so no Liberty is read
suppress_message ORD 2011
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_verilog $::env(NETLIST)
link_design salp_pfb
set block [ord::get_db_block]

proc find_register {name} {
  global block
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} { return $inst }
  }
  error "break_netlist: register $name not found"
}

switch $::env(FAULT) {
  scan {
    # Swap the scan inputs of two registers on different chains, taken from
    # the chain list of the good netlist
    set listing [open $::env(CHAINS) r]
    foreach line [split [read $listing] \n] {
      if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
        set member($chain,$position) $name
      }
    }
    close $listing
    set first [find_register $member(1,100)]
    set second [find_register $member(2,300)]
    set first_scd [$first findITerm SCD]
    set second_scd [$second findITerm SCD]
    set first_net [$first_scd getNet]
    set second_net [$second_scd getNet]
    $first_scd disconnect
    $second_scd disconnect
    $first_scd connect $second_net
    $second_scd connect $first_net
    puts "break_netlist: SCD of $member(1,100) (chain 1, position 100) now on [$second_net getName]"
    puts "break_netlist: SCD of $member(2,300) (chain 2, position 300) now on [$first_net getName]"
  }
  reset {
    # Hold the reset pin of the APB bridge's request register inactive
    set matches {}
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string match {u_apb_bridge/req$*} $name]} { lappend matches $inst }
    }
    if {[llength $matches] != 1} {
      error "break_netlist: [llength $matches] request registers found, one expected"
    }
    set register [lindex $matches 0]
    set name [string map {\\ ""} [$register getName]]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] xprop_self_test_tie]
    set high [odb::dbNet_create $block xprop_self_test_high]
    [$tie findITerm HI] connect $high
    set reset [$register findITerm RESET_B]
    puts "break_netlist: RESET_B of $name moved from [[$reset getNet] getName] to a tie-high cell"
    $reset disconnect
    $reset connect $high
  }
  default {
    error "break_netlist: FAULT must be scan or reset"
  }
}

write_verilog $::env(BROKEN_NETLIST)
puts "break_netlist: wrote $::env(BROKEN_NETLIST)"
