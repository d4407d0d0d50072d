set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK NETWORK
# A gate that drives other gates is a root gate, and every other gate is a leaf
# gate that drives registers only.
set clock_net [[$block findBTerm clk] getNet]

proc clock_loads {net} {
  lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

set root_gates {}
set leaf_gates {}
set ungated_sinks {}
foreach term [clock_loads $clock_net] {
  set inst [$term getInst]
  if {![is_gate $inst]} {
    lappend ungated_sinks $term
    continue
  }
  set children [lmap load [clock_loads [[$inst findITerm GCLK] getNet]] { $load getInst }]
  set child_gates [lmap child $children { if {[is_gate $child]} { set child } else continue }]
  if {![llength $child_gates]} {
    lappend leaf_gates $inst
  } elseif {[llength $child_gates] == [llength $children]} {
    lappend root_gates $inst
    lappend leaf_gates {*}$child_gates
  } else {
    utl::error FLW 151 "[$inst getName] drives both gates and registers"
  }
}

# PLACEMENT
proc position {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [position $term] term_x term_y
    set x [expr {$x + $term_x}]
    set y [expr {$y + $term_y}]
  }
  return [list [expr {round(double($x) / [llength $terms])}] [expr {round(double($y) / [llength $terms])}]]
}

# Centres a cell on the point, on the row and site there; legalizing comes later.
proc place_at {inst point} {
  global block
  lassign $point x y
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site [[$row getSite] getWidth]
    set left [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}] [$box yMin]
    $inst setPlacementStatus PLACED
    return
  }
  error "no row at $point"
}

# A buffer driven by the net, with a clock net of its own name on its output.
proc add_buffer {name net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] $name]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc move_loads {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

proc output_net {inst} {
  [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet
}

# TRUNK
# The clock pin drives the root gate and a trunk buffer beside it, which takes the
# pin's other loads: the leaf gates outside the root gate and a buffer for the
# ungated registers. Every register then sees a gate or a buffer at each of the
# first two levels, so the gated and ungated branches match without delay buffers.
set pin_box [[$block findBTerm clk] getBBox]
set pin_point [list [$pin_box xCenter] [$pin_box yCenter]]

set trunk [add_buffer clock_trunk $clock_net]
place_at $trunk $pin_point
foreach gate $root_gates { place_at $gate $pin_point }

# GROUPS
# Each leaf gate, and the buffer of the ungated registers, heads a group and moves
# to the centre of its registers.
set groups {}
foreach gate $leaf_gates {
  set clock_term [$gate findITerm CLK]
  if {[[$clock_term getNet] getId] == [$clock_net getId]} { move_loads [list $clock_term] [output_net $trunk] }
  set sinks [clock_loads [output_net $gate]]
  place_at $gate [centroid $sinks]
  lappend groups [list [regsub -all {[^A-Za-z0-9]+} [$gate getName] _] $gate $sinks]
}

set ungated [add_buffer clock_ungated [output_net $trunk]]
move_loads $ungated_sinks [output_net $ungated]
place_at $ungated [centroid $ungated_sinks]
lappend groups [list ungated $ungated $ungated_sinks]

# LOCAL TREES
# A group is split at the median of the longer side of its box until each part is
# small enough: a tap buffer takes at most 80 registers within 60 um of half
# perimeter, and a leaf buffer at most 20 within 20 um. Every register then sits
# four cells below the pin, whatever the size of its group.
proc partition {terms count span} {
  set points [lmap term $terms { concat [position $term] [list $term] }]
  set by_x [lsort -integer -index 0 $points]
  set by_y [lsort -integer -index 1 $points]
  set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
  set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
  if {[llength $terms] <= $count && $width + $height <= $span} { return [list $terms] }
  set sorted [expr {$width > $height ? $by_x : $by_y}]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap point [lrange $sorted 0 $half-1] { lindex $point 2 }]
  set upper [lmap point [lrange $sorted $half end] { lindex $point 2 }]
  return [concat [partition $lower $count $span] [partition $upper $count $span]]
}

set dbu [$block getDbUnitsPerMicron]
set taps {}
set leaves {}
foreach group $groups {
  lassign $group label head sinks
  set registers($head) $sinks
  foreach tap_sinks [partition $sinks 80 [expr {60 * $dbu}]] {
    set tap [add_buffer clock_tap_${label}_[expr {[llength $taps] + 1}] [output_net $head]]
    place_at $tap [centroid $tap_sinks]
    set registers($tap) $tap_sinks
    lappend taps $tap
    foreach leaf_sinks [partition $tap_sinks 20 [expr {20 * $dbu}]] {
      set leaf [add_buffer clock_leaf_${label}_[expr {[llength $leaves] + 1}] [output_net $tap]]
      move_loads $leaf_sinks [output_net $leaf]
      place_at $leaf [centroid $leaf_sinks]
      set registers($leaf) $leaf_sinks
      lappend leaves $leaf
    }
  }
}
utl::info FLW 152 "clock tree: [llength $root_gates] root and [llength $leaf_gates] leaf gates,\
  [llength $ungated_sinks] ungated registers, [llength $taps] taps and [llength $leaves] leaves"

# SIZING
# Loads differ from group to group (a head drives one tap or four, a leaf 7
# registers or 20), so each cell is sized for its place in the tree. Every cell
# starts at its largest SLVT size. Then, level by level from the pin down, each cell
# is timed at every size and keeps the one whose latest register arrival at the
# slow corner comes nearest the latest that any cell of the level reaches at best.
# The upper levels take out the differences between groups, and the leaves the
# rest. The smallest sizes stay out, to keep the clock slew at the registers low.
set buffer_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}

proc sizes_of {inst} {
  global buffer_sizes gate_sizes
  lmap size [expr {[is_gate $inst] ? $gate_sizes : $buffer_sizes}] { string cat $size _ASAP7_75t_SL }
}

set heads [lmap group $groups { lindex $group 1 }]
set level1 [concat $root_gates [list $trunk]]
foreach inst [concat $level1 $heads $taps $leaves] {
  $inst swapMaster [$db findMaster [lindex [sizes_of $inst] end]]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc latest_arrival {terms} {
  set latest 0
  foreach term $terms {
    set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Estimates again the wires of the nets on a resized cell, which resizing drops.
proc resize {inst master} {
  global db
  $inst swapMaster [$db findMaster $master]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { est::estimate_parasitic_net [sta::find_net [$net getName]] }
  }
}

proc size_level {insts} {
  global registers
  set trials {}
  set target 0
  foreach inst $insts {
    set arrivals {}
    foreach master [sizes_of $inst] {
      resize $inst $master
      dict set arrivals $master [latest_arrival $registers($inst)]
    }
    set target [expr {max($target, [tcl::mathfunc::min {*}[dict values $arrivals]])}]
    lappend trials $inst $arrivals
  }
  foreach {inst arrivals} $trials {
    set best ""
    dict for {master arrival} $arrivals {
      if {$best eq "" || abs($arrival - $target) < abs([dict get $arrivals $best] - $target)} { set best $master }
    }
    resize $inst $best
  }
  return $target
}

foreach inst $level1 {
  set registers($inst) {}
  foreach term [clock_loads [output_net $inst]] { lappend registers($inst) {*}$registers([$term getInst]) }
}
foreach level {level1 heads taps leaves} {
  set arrival [size_level [set $level]]
  utl::info FLW 153 [format "clock tree: %d %s cells sized for %.1f ps" [llength [set $level]] $level $arrival]
}
