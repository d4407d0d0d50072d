# Spans of the supply straps on one layer in DBU, widened by a clearance.
proc strap_spans {layer_name axis clearance} {
  set block [ord::get_db_block]
  set spans {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$axis eq "x"} {
          lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

# Track positions in DBU between two bounds that stay clear of the given spans.
proc free_tracks {start pitch low high spans} {
  set tracks {}
  for {set position $start} {$position <= $high} {incr position $pitch} {
    if {$position < $low} continue
    set clear 1
    foreach span $spans {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend tracks $position }
  }
  return $tracks
}

# Count positions taken evenly from a list.
proc spread {tracks count} {
  set last [expr {[llength $tracks] - 1}]
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $tracks [expr {round($index * $last / double($count - 1))}]]
  }
  return $chosen
}

# Index of the position nearest to a target.
proc nearest {tracks target} {
  set best 0
  for {set index 1} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] - $target) < abs([lindex $tracks $best] - $target)} { set best $index }
  }
  return $best
}

# Port names of a bus in bit order.
proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}
