# Curve order and fanout trees

# Hilbert index of a point on a 2^order grid
proc hilbert {x y order} {
  set n [expr {1 << $order}]
  set d 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      set t $x; set x $y; set y $t
    }
  }
  return $d
}

# Position of an instance along a Hilbert curve over the core
proc curve_key {inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set span [expr {max([$core dx], [$core dy])}]
  set cells 4095
  set box [$inst getBBox]
  set x [expr {int((([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) * $cells / $span)}]
  set y [expr {int((([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) * $cells / $span)}]
  return [hilbert [expr {max(0, min($cells, $x))}] [expr {max(0, min($cells, $y))}] 12]
}

# Buffer a high-fanout net as a tree
# Loads are sorted along the curve and cut into groups of neighbours, each
# driven by a buffer at its centre. The buffers' inputs are grouped the same
# way, level by level, until the original driver is left with few loads.
proc build_fanout_tree {net_name leaf_size branch_size leaf_cell branch_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "fanout_tree: no net $net_name" }
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend terms $term }
  }
  set level 0
  set total 0
  while {$level == 0 || [llength $terms] > $branch_size} {
    set size [expr {$level == 0 ? $leaf_size : $branch_size}]
    set cell [$db findMaster [expr {$level == 0 ? $leaf_cell : $branch_cell}]]
    set keyed [lmap term $terms { list [curve_key [$term getInst]] $term }]
    set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set groups [expr {int(ceil([llength $sorted] / double($size)))}]
    set inputs {}
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * [llength $sorted] / $groups}]
      set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
      set members [lrange $sorted $first $last]
      set name "${net_name}_tree_${level}_$group"
      set buffer [odb::dbInst_create $block $cell $name]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $output
      set x 0.0
      set y 0.0
      foreach term $members {
        set box [[$term getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        $term disconnect
        $term connect $output
      }
      $buffer setLocation [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr total
    }
    set terms $inputs
    incr level
  }
  foreach term $terms {
    $term connect $net
  }
  puts "fanout_tree: $net_name now drives [llength $terms] buffers, $total buffers on $level levels"
}
