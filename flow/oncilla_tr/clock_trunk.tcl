set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set repeat_distance [expr {round(75 * $dbu)}]

# TRUNK ROWS
# Level n of the tree sits n rows above the first trunk row, so that no two buffers
# overlap. The first trunk row is two rows above the tiles, which leaves the rows along
# the tile pins to the result and broadcast repeaters.
set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tr_tile"} {
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}
set spine_rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $tile_top} { lappend spine_rows [list $y $row] }
}
set spine_rows [lmap entry [lsort -integer -index 0 $spine_rows] { lindex $entry 1 }]
set first_trunk_row 2

# LOADS
# Every load leaves the clock port's net. The tile clock pins become the leaves, in
# order from west to east, and the top's clock pins go to the seventeenth leaf.
set clock_net [[$block findBTerm clk] getNet]
set leaves {}
set top_sinks {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] getName] eq "tr_tile"} {
    set box [$term getBBox]
    lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] $term]
  } else {
    lappend top_sinks $term
  }
  $term disconnect
}
set leaves [lsort -integer -index 0 $leaves]

# Spans in x of the fixed cells (tap cells and trunk buffers) on each spine row.
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] getName] eq "tr_tile"} continue
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# A trunk buffer centred at x on the given spine row, driven by a net; returns its output.
# It moves east past any fixed cell that it would overlap.
proc add_buffer {name x row_index input_net} {
  global block trunk_buffer spine_rows first_trunk_row fixed_spans
  set row [lindex $spine_rows [expr {$first_trunk_row + $row_index}]]
  set y [lindex [$row getOrigin] 1]
  set site_width [[$row getSite] getWidth]
  set width [$trunk_buffer getWidth]
  set left [expr {(($x - $width / 2) / $site_width) * $site_width}]
  set spans [expr {[dict exists $fixed_spans $y] ? [dict get $fixed_spans $y] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$left < $high && $left + $width > $low} { set left [expr {(($high + $site_width - 1) / $site_width) * $site_width}] }
  }
  dict lappend fixed_spans $y [list $left [expr {$left + $width}]]
  set inst [odb::dbInst_create $block $trunk_buffer $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Repeaters on an edge of the tree; returns the net that arrives at the far end.
proc run_edge {name net from to row_index} {
  global repeat_distance segment_lengths
  set segments [expr {max(1, int(ceil(abs($to - $from) / double($repeat_distance))))}]
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$from + ($to - $from) * $index / $segments}]
    set net [add_buffer ${name}_repeater$index $x $row_index $net]
  }
  lappend segment_lengths($name) {*}[lrepeat $segments [expr {abs($to - $from) / $segments}]]
  return $net
}

# A node of the tree over tiles first to last, fed from x; the leaf drives its tile.
proc add_node {first last net from depth} {
  global leaves segment_lengths
  set x [expr {([lindex $leaves $first 0] + [lindex $leaves $last 0]) / 2}]
  set name clock_trunk_${first}_$last
  set net [run_edge $name $net $from $x $depth]
  set output [add_buffer $name $x $depth $net]
  if {$first == $last} {
    [lindex $leaves $first 1] connect $output
    return
  }
  set middle [expr {($first + $last) / 2}]
  add_node $first $middle $output $x [expr {$depth + 1}]
  add_node [expr {$middle + 1}] $last $output $x [expr {$depth + 1}]
}

# TREE
# The compute clock enters at the north middle and is split west and east in a binary
# tree along the spine, so that every tile's clock pin sees the same wire (about 410 um
# on M6, then the drop on M7 to its pin at the tile's centre) behind the same SLVT
# buffers. Edges longer than the repeat distance are repeated.
set port_box [[$block findBTerm clk] getBBox]
set centre [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
add_node 0 [expr {[llength $leaves] - 1}] $clock_net $centre 0

# SEVENTEENTH LEAF
# The top's own clock pins hang on a chain that repeats the segment lengths from the root
# to tile 0, alternately west and east of the root, so that its buffers and wire match a
# tile's path. The clock tree step builds their tree below it.
set path {}
set first 0
set last [expr {[llength $leaves] - 1}]
while {1} {
  set name clock_trunk_${first}_$last
  if {[info exists segment_lengths($name)]} { lappend path {*}$segment_lengths($name) }
  if {$first == $last} break
  set last [expr {($first + $last) / 2}]
}
set net [$block findNet clock_trunk_0_[expr {[llength $leaves] - 1}]_net]
set x $centre
set direction -1
foreach length [lrange $path 1 end] index [lsearch -all [lrange $path 1 end] *] {
  set x [expr {$x + $direction * $length}]
  set direction [expr {-$direction}]
  set net [add_buffer clock_top_leaf$index $x [expr {6 + $index}] $net]
}
foreach term $top_sinks { $term connect $net }
utl::info FLW 131 "clock trunk: [llength $leaves] tile leaves and [llength $top_sinks] top sinks,\
  [llength $path] segments from the root to each leaf"
