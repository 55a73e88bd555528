# Outline and utilization check

# Load the floorplan check's procedures
# check_floorplan.tcl runs its own checks when it is sourced, so only its
# proc commands are evaluated here. A renamed procedure then stops this
# script with an error instead of passing.
set failures 0
set script [open [file join [file dirname [info script]] check_floorplan.tcl]]
set command ""
while {[gets $script line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[regexp {^\s*proc\s} $command]} {
    eval $command
  }
  set command ""
}
close $script

proc square_microns {area} {
  return [expr {$area / 1.0e6}]
}

# Judge the outline on the checked database
set block [open_block $::env(CHECK_DB)]
set die [$block getDieArea]
puts [format "check_outline: %s, die %.2f x %.2f um, aspect %.4f:1" $::env(CHECK_DB) \
  [microns [$die dx]] [microns [$die dy]] [expr {double([$die dx]) / [$die dy]}]]
check_outline $block

# Judge the utilization at the floorplan
set floorplan [open_block $::env(CHECK_FLOORPLAN_DB)]
puts "check_outline: floorplan utilization from $::env(CHECK_FLOORPLAN_DB)"
check_utilization $floorplan

# Report the checked database without fill, decaps and taps
proc report_area {block} {
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match *__decap_* [$master getName]]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  puts [format "check_outline: die area %.0f um2, core area %.0f um2" \
    [square_microns [expr {double([$die dx]) * [$die dy]}]] [square_microns $core_area]]
  puts [format "check_outline: %d cells of %.0f um2 and SRAMs of %.0f um2, utilization %.2f%%" \
    $count [square_microns $cells] [square_microns $macros] [expr {100.0 * ($cells + $macros) / $core_area}]]
}
report_area $block

# Self-test: a wider die and one more SRAM, both in memory, must fail
if {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)} {
  set passed_before [expr {$failures == 0}]
  set failures 0
  set wider [odb::Rect]
  $wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 1000}] [$die yMax]
  $block setDieArea $wider
  puts "check_outline: self-test widened the die by 1 um"
  check_outline $block
  set caught_outline [expr {$failures > 0}]

  set failures 0
  foreach inst [$floorplan getInsts] {
    if {[[$inst getMaster] isBlock]} {
      odb::dbInst_create $floorplan [$inst getMaster] self_test_sram
      puts "check_outline: self-test added one [[$inst getMaster] getName] to the floorplan"
      break
    }
  }
  check_utilization $floorplan
  set caught_utilization [expr {$failures > 0}]

  puts "check_outline: self-test caught the wider die: $caught_outline, the extra SRAM: $caught_utilization"
  if {$passed_before && $caught_outline && $caught_utilization} {
    puts "check_outline: SELF-TEST PASS"
    exit 0
  }
  puts "check_outline: SELF-TEST FAIL"
  exit 1
}

if {$failures > 0} {
  puts "check_outline: FAIL, $failures checks failed"
  exit 1
}
puts "check_outline: PASS"
