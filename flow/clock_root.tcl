# Clock root of a net

# Walk back through clock gates and buffers to the clock port
proc clock_root {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || [[$term getMTerm] getIoType] eq "OUTPUT"} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} { set next [$term getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}
