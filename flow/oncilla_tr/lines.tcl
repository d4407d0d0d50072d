# VALID LINE
# eq_valid enters at the middle of the south edge and enables the input-stage gate of
# every tile within the cycle. The line is built here rather than by repair: from the
# port buffer, a chain of SLVT repeaters runs west under tiles 7 to 0 and east under
# tiles 8 to 15, in the strip's top row, a repeater under every second tile's eq_valid
# pin. Each repeater drives that tile's pin, the next tile's pin and the next
# repeater, two tile pitches (105 um) away. Tried on the global-placement database of
# top-r2 with ideal clocks and wires estimated from global routing,
# a repeater under every tile gave the outer tiles 1.1 ps of slack and one under every
# second tile 18.9 ps, and every third 5 ps less than every tile on placement wires.
# The cells are fixed and the nets untouchable, so that later repair keeps the line as
# built.
set block [ord::get_db_block]
set db [ord::get_db]
set line_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set tiles_per_repeater 2

set port_net [[$block findBTerm eq_valid] getNet]
set port_loads [lmap term [$port_net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
if {[llength $port_loads] != 1} {
  utl::error FLW 161 "eq_valid drives [llength $port_loads] cells, not its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
$port_buffer swapMaster $line_buffer
set line_net [[$port_buffer findITerm Y] getNet]

# Tile pins on the line, west to east. Buffers that the placer put on the line are
# taken out.
set pins {}
set old_buffers {}
proc collect_pins {net} {
  global pins old_buffers
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "tr_tile"} {
      set box [$term getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $term]
    } elseif {[string match BUF* $master]} {
      lappend old_buffers $inst
      collect_pins [[$inst findITerm Y] getNet]
    } else {
      utl::error FLW 162 "eq_valid reaches [$inst getName], which is not a tile or a buffer"
    }
  }
}
collect_pins $line_net
foreach inst $old_buffers {
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] { $term disconnect }
  odb::dbNet_destroy $output
  odb::dbInst_destroy $inst
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] != 16} {
  utl::error FLW 163 "eq_valid reaches [llength $pins] tile pins, not 16"
}

# The strip's top row lies just below the tiles' south edge.
set tile_bottom [lindex $pins 0 1]
set line_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $tile_bottom && ($line_row eq "" || [$box yMax] > [[$line_row getBBox] yMax])} {
    set line_row $row
  }
}

# Spans in x of the fixed cells (tap cells) on the row.
set row_y [lindex [$line_row getOrigin] 1]
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] getName] eq "tr_tile"} continue
  set box [$inst getBBox]
  if {[$box yMin] == $row_y} { lappend fixed_spans [list [$box xMin] [$box xMax]] }
}

# A repeater centred at x, moved east past any fixed cell that it would overlap.
proc add_repeater {name x input_net} {
  global block line_buffer line_row fixed_spans
  set site_width [[$line_row getSite] getWidth]
  set width [$line_buffer getWidth]
  set left [expr {(($x - $width / 2) / $site_width) * $site_width}]
  foreach span [lsort -integer -index 0 $fixed_spans] {
    lassign $span low high
    if {$left < $high && $left + $width > $low} { set left [expr {(($high + $site_width - 1) / $site_width) * $site_width}] }
  }
  lappend fixed_spans [list $left [expr {$left + $width}]]
  set inst [odb::dbInst_create $block $line_buffer $name]
  $inst setOrient [$line_row getOrient]
  $inst setLocation $left [lindex [$line_row getOrigin] 1]
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

set repeaters [dict create]
foreach {side order} [list west [lreverse [lrange $pins 0 7]] east [lrange $pins 8 15]] {
  set net $line_net
  set count 0
  foreach pin $order {
    lassign $pin x y term
    if {$count % $tiles_per_repeater == 0} {
      regexp {gen_tile\\?\[(\d+)\\?\]} [[$term getInst] getName] -> index
      set net [add_repeater eq_valid_repeater$index $x $net]
      dict set repeaters $index [$block findInst eq_valid_repeater$index]
    }
    $term disconnect
    $term connect $net
    incr count
  }
}
# Supplies are connected before the cells become untouchable, since global_connect
# skips untouchable cells.
global_connect
foreach inst [concat [list $port_buffer] [lmap index [lsort -integer [dict keys $repeaters]] { dict get $repeaters $index }]] {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
utl::info FLW 164 "eq_valid line: [llength $old_buffers] placer buffers taken out, [dict size $repeaters] repeaters in row\
  [$line_row getName], fed by [$port_buffer getName]"

# EQUALIZER BUS PORT BUFFERS
# Each eq_data bit must reach its tile's input register some picoseconds after the
# mean clock arrival of the whole block at the fast corner, which the tiles' own hold
# buffers and a BUFx2 at the port leave a little short of: in top-r10, with no hold
# cell of the top's on a bit, flat timing gave -1.9 ps into tile 4. The port buffer
# that every bit needs anyway is an HB3 delay cell instead, which gives those
# picoseconds without a cell more. It is kept from repair.
set bus_buffer [$db findMaster HB3xp67_ASAP7_75t_L]
set bus_buffers 0
foreach port [$block getBTerms] {
  if {![string match {eq_data\[*} [$port getName]]} continue
  set loads [lmap term [[$port getNet] getITerms] { if {[$term isInputSignal]} { set term } else continue }]
  if {[llength $loads] != 1} {
    utl::error FLW 165 "[$port getName] drives [llength $loads] cells, not its port buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  $buffer swapMaster $bus_buffer
  $buffer setDoNotTouch 1
  incr bus_buffers
}
utl::info FLW 166 "equalizer bus: $bus_buffers port buffers are [$bus_buffer getName]"
