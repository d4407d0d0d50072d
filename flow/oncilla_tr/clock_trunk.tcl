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
  global leaves segment_lengths leaf_rows
  set x [expr {([lindex $leaves $first 0] + [lindex $leaves $last 0]) / 2}]
  set name clock_trunk_${first}_$last
  set net [run_edge $name $net $from $x $depth]
  set output [add_buffer $name $x $depth $net]
  if {$first == $last} {
    [lindex $leaves $first 1] connect $output
    set leaf_rows($first) $depth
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

# SPINE LEAVES
# Top registers and clock gates in the spine away from the top region, such as the
# captures of the tile results and the first partial sums, hang on a short chain
# beside the nearest tile's leaf. They are then clocked with the tiles next to them,
# not at the far end of a tree from the middle. The chain stands in for the tile's
# own tree.
set tile_boxes [lmap leaf $leaves { [[lindex $leaf 1] getInst] getBBox }]
set reach [expr {round(40 * $dbu)}]
set middle_left [expr {[[lindex $tile_boxes 7] xMax] - $reach}]
set middle_right [expr {[[lindex $tile_boxes 8] xMin] + $reach}]
set chain_buffers 3

set spine_sinks [dict create]
foreach term $top_sinks {
  if {![[$term getInst] isPlaced]} continue
  set box [[$term getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x >= $middle_left && $x <= $middle_right} continue
  set nearest 0
  foreach leaf $leaves index [lsearch -all $leaves *] {
    if {abs([lindex $leaf 0] - $x) < abs([lindex $leaves $nearest 0] - $x)} { set nearest $index }
  }
  dict lappend spine_sinks $nearest $term
}

dict for {index sinks} $spine_sinks {
  set net [[[$block findInst clock_trunk_${index}_$index] findITerm A] getNet]
  set x [lindex $leaves $index 0]
  for {set stage 1} {$stage < $chain_buffers} {incr stage} {
    set net [add_buffer clock_spine_leaf${index}_stage$stage $x [expr {$leaf_rows($index) + $stage}] $net]
  }
  set net [add_buffer clock_spine_leaf$index $x [expr {$leaf_rows($index) + $chain_buffers}] $net]
  foreach term $sinks {
    $term connect $net
    set top_sinks [lsearch -all -inline -not -exact $top_sinks $term]
  }
}
utl::info FLW 134 "[llength [concat {*}[dict values $spine_sinks]]] top clock pins in the spine on\
  [dict size $spine_sinks] leaves beside the tiles"

# SEVENTEENTH LEAF
# The top's own clock pins hang on a chain that repeats the segment lengths from the root
# to tile 0, alternately west and east of the root, so that its buffers and wire match a
# tile's path. The clock tree step builds their tree below it, which stands in for a
# tile's own tree. The chain has every segment of the tile's path: with two segments
# fewer, the top's registers came out 39 ps ahead of the tiles' at both corners, and
# every equalizer bit paid that gap in hold delay (top-r9).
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
set chain [lrange $path 1 end]
foreach length $chain index [lsearch -all $chain *] {
  set x [expr {$x + $direction * $length}]
  set direction [expr {-$direction}]
  set net [add_buffer clock_top_leaf$index $x [expr {6 + $index}] $net]
}
set top_leaf $net
foreach term $top_sinks { $term connect $net }
utl::info FLW 131 "clock trunk: [llength $leaves] tile leaves and [llength $top_sinks] top sinks,\
  [llength $path] segments from the root to each leaf"
