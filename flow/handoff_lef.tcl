# Block abstract

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Write the abstract, with every used layer blocked over the whole outline
set lef $::env(HANDOFF_DIR)/salp_pfb.lef
puts "handoff_lef: writing $lef"
write_abstract_lef -bloat_occupied_layers $lef

# Read it back and compare it with the block
read_lef $lef
set master [[ord::get_db] findMaster salp_pfb]
if {$master eq "NULL"} {
  error "handoff_lef: $lef holds no macro salp_pfb"
}
set die [$block getDieArea]
set size_block [list [$die dx] [$die dy]]
set size_abstract [list [$master getWidth] [$master getHeight]]
if {$size_abstract ne $size_block} {
  error "handoff_lef: abstract is $size_abstract dbu, block is $size_block"
}
set pins_block [llength [$block getBTerms]]
set pins_abstract [llength [$master getMTerms]]
if {$pins_abstract != $pins_block} {
  error "handoff_lef: abstract has $pins_abstract pins, block has $pins_block"
}
puts "handoff_lef: read back [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um with $pins_abstract pins"
