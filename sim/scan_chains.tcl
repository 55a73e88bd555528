# Scan chains traced from a netlist

# Only the connectivity is needed, so no Liberty is read
suppress_message ORD 2011
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_verilog $::env(NETLIST)
link_design salp_pfb
set block [ord::get_db_block]
set out_dir $::env(SCAN_DIR)
set faults {}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc fault {text} {
  global faults
  lappend faults $text
  puts "scan_chains: FAULT $text"
}

# Follow a net back through buffers and inverters to the pin or port that
# drives it. Returns {kind object inversions} with kind port, pin or none.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list none "" $inversions] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm $inversions] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set driver $term }
    }
    if {$driver eq ""} { return [list none "" $inversions] }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr inversions
    } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|probe_p)_} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [list pin $driver $inversions]
    }
  }
  return [list none "" $inversions]
}

# Clock port of a register, through the tree and the clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set total 0
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [source_of $net] kind object inversions
    incr total $inversions
    if {$kind eq "port"} {
      return [expr {$total % 2 ? "inverted [$object getName]" : [$object getName]}]
    }
    if {$kind ne "pin"} { return "none" }
    set gate [$object getInst]
    if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} { return "none" }
    set net [[$gate findITerm CLK] getNet]
  }
  return "none"
}

# Scan registers
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  }
}
puts "scan_chains: [llength $scan_flops] scan registers in $::env(NETLIST)"

# Each chain is traced backwards, from scan_out[i] through its AND gate to the
# last register, then from SCD to SCD until a scan_in port is reached.
set test_mode [$block findBTerm test_mode]
set lengths {}
set traced 0
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  set inversions 0
  set start "none"
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    fault "chain $chain: no scan_out\[$chain\] port"
    lappend lengths -1
    continue
  }
  lassign [source_of [$port getNet]] kind gate_pin count
  set gate [expr {$kind eq "pin" ? [$gate_pin getInst] : ""}]
  if {$gate eq "" || ![regexp {__and2_} [[$gate getMaster] getName]] || $count != 0} {
    fault "chain $chain: scan_out\[$chain\] is not driven by an AND gate"
    lappend lengths -1
    continue
  }
  set data_net ""
  foreach pin {A B} {
    set net [[$gate findITerm $pin] getNet]
    lassign [source_of $net] kind object count
    if {$kind eq "port" && $object eq $test_mode && $count == 0} continue
    set data_net $net
  }
  if {$data_net eq ""} {
    fault "chain $chain: the gate [plain [$gate getName]] has no input besides test_mode"
    lappend lengths -1
    continue
  }

  set net $data_net
  while {1} {
    lassign [source_of $net] kind object count
    incr inversions $count
    if {$kind eq "port"} {
      set start [$object getName]
      break
    }
    if {$kind eq "none"} {
      set where [expr {[llength $members] ? "SCD of [plain [[lindex $members end] getName]]" : "the scan_out gate"}]
      fault "chain $chain: $where has no driver"
      break
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if {[$inst findITerm SCD] eq "NULL" || $pin ni {Q Q_N}} {
      fault "chain $chain: passes through [plain [$inst getName]] ([[$inst getMaster] getName]/$pin)"
      break
    }
    if {[info exists on_chain($inst)]} {
      fault "chain $chain: [plain [$inst getName]] is already on chain $on_chain($inst)"
      break
    }
    if {$pin eq "Q_N"} { incr inversions }
    set on_chain($inst) $chain
    lappend members $inst
    set net [[$inst findITerm SCD] getNet]
  }

  if {$start eq "none"} {
    lappend lengths -1
    continue
  }
  if {$start ne "scan_in\[$chain\]"} {
    fault "chain $chain: scan_out\[$chain\] is reached from $start"
  }
  set members [lreverse $members]
  set chains($chain) $members
  lappend lengths [llength $members]
  set parity [expr {$inversions % 2}]
  lappend plusargs "+length$chain=[llength $members]" "+invert$chain=$parity"
  incr traced [llength $members]
  puts "scan_chains: chain $chain from $start, [llength $members] registers, [expr {$parity ? {inverted} : {not inverted}}]"
}

# Registers that no chain reaches
set orphans {}
foreach inst $scan_flops {
  if {![info exists on_chain($inst)]} { lappend orphans [plain [$inst getName]] }
}
if {[llength $orphans] > 0} {
  fault "[llength $orphans] scan registers are on no chain, for example [lrange $orphans 0 2]"
}

# Clocks and scan enables of every chain
set scan_en [$block findBTerm scan_en]
foreach chain [lsort -integer [array names chains]] {
  set wanted [expr {$chain == 7 ? "pclk" : "clk_core"}]
  set wrong_clock 0
  set wrong_enable 0
  foreach inst $chains($chain) {
    if {[clock_of $inst] ne $wanted} { incr wrong_clock }
    lassign [source_of [[$inst findITerm SCE] getNet]] kind object count
    if {$kind ne "port" || $object ne $scan_en || $count != 0} { incr wrong_enable }
  }
  if {$wrong_clock > 0} { fault "chain $chain: $wrong_clock registers not clocked by $wanted" }
  if {$wrong_enable > 0} { fault "chain $chain: $wrong_enable registers with SCE not on scan_en" }
}

# Write the chain list and the lengths for the testbench
file mkdir $out_dir
set listing [open $out_dir/chains.txt w]
puts $listing "# Scan chains traced from $::env(NETLIST) by sim/scan_chains.tcl (generated)"
puts $listing "# chain position register"
foreach chain [lsort -integer [array names chains]] {
  set position 0
  foreach inst $chains($chain) {
    puts $listing "$chain [incr position] [plain [$inst getName]]"
  }
}
close $listing
file delete -force $out_dir/chains.args
if {[llength [array names chains]] == 8} {
  set args_file [open $out_dir/chains.args w]
  puts $args_file [join $plusargs " "]
  close $args_file
}

puts "scan_chains: lengths [join $lengths { }], $traced of [llength $scan_flops] registers traced"
if {[llength $faults] > 0} {
  puts "scan_chains: FAIL, [llength $faults] faults"
  exit 1
}
puts "scan_chains: PASS"
