set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)
file mkdir $handoff
read_db $::env(BUILD_DIR)/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# COVERED LAYERS
# The covered stack runs from M1 to the highest routing layer with any shape of the
# level, counting its wiring, its pins and the shapes of the masters placed in it.
set top_level 0

proc count_layer {layer} {
  global top_level
  set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
}

proc box_layer {box} {
  if {![$box isVia]} { return [$box getTechLayer] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [$via getTopLayer]
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] { count_layer [box_layer $box] }
  }
}

set decoder [odb::dbWireDecoder]
set layer_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      count_layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      count_layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in $layer_opcodes} {
      count_layer [$decoder getLayer]
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { count_layer [box_layer $box] }
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] { count_layer [box_layer $box] }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { count_layer [box_layer $box] }
    }
  }
}

set covered {}
for {set level 1} {$level <= $top_level} {incr level} {
  lappend covered [$tech findRoutingLayer $level]
}
utl::info FLW 171 "Covered layers [[lindex $covered 0] getName] to [[lindex $covered end] getName]."

# SUPPLY LAYER
set supply_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set supply_level [expr {max($supply_level, [[box_layer $box] getRoutingLevel])}]
    }
  }
}
if {$supply_level == 0} {
  utl::error FLW 175 "$design has no supply pin shape on a routing layer."
}
set supply_layer [$tech findRoutingLayer $supply_level]
set supply_name [$supply_layer getName]
utl::info FLW 172 "Supply pins keep their $supply_name shapes."

# OPENINGS
# Openings leave the layer's minimum spacing around every shape they expose, so that a
# wire or via landing on the shape stays clear of the obstruction.
set openings [dict create]
foreach layer $covered { dict set openings [$layer getName] {} }

proc add_opening {layer x0 y0 x1 y1} {
  global openings
  dict lappend openings [$layer getName] [list $x0 $y0 $x1 $y1]
}

# supply straps
set spacing [$supply_layer getSpacing]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[box_layer $box] ne $supply_layer} continue
      add_opening $supply_layer [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]
    }
  }
}

# A signal pin on the outline gets a channel of its own width plus spacing from the
# edge to just past its inner end. A pin inside the outline cannot be reached on its
# own layer, so it is opened with its spacing on its own layer and every covered layer
# above, and the parent reaches it from above (the tile's clk from the top's M7).
lassign $outline left bottom right top
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [box_layer $box]
      set spacing [$layer getSpacing]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set on_edge 0
      if {$y0 == $bottom} {
        add_opening $layer [expr {$x0 - $spacing}] $bottom [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]
        set on_edge 1
      }
      if {$y1 == $top} {
        add_opening $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] $top
        set on_edge 1
      }
      if {$x0 == $left} {
        add_opening $layer $left [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]
        set on_edge 1
      }
      if {$x1 == $right} {
        add_opening $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] $right [expr {$y1 + $spacing}]
        set on_edge 1
      }
      if {$on_edge} continue
      utl::info FLW 173 "[$bterm getName] on [$layer getName] lies inside the outline and is opened from above."
      foreach above $covered {
        if {[$above getRoutingLevel] < [$layer getRoutingLevel]} continue
        set spacing [$above getSpacing]
        add_opening $above [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]
      }
    }
  }
}

# OBSTRUCTIONS
# Rectangles that tile the outline less the openings, one run of equal x slabs at a
# time.
proc slab_sweep {outline openings} {
  lassign $outline left bottom right top
  set clipped {}
  set edges [list $left $right]
  foreach opening $openings {
    lassign $opening x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend edges $x0 $x1
  }
  set edges [lsort -integer -unique $edges]
  set clipped [lsort -integer -index 0 $clipped]

  set rects {}
  set active {}
  set next 0
  set start $left
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set x [lindex $edges $i]
    while {$next < [llength $clipped] && [lindex $clipped $next 0] <= $x} {
      lappend active [lindex $clipped $next]
      incr next
    }
    set active [lmap opening $active {
      if {[lindex $opening 2] <= $x} continue
      set opening
    }]

    set gaps {}
    set y $bottom
    foreach opening [lsort -integer -index 1 $active] {
      lassign $opening - y0 - y1
      if {$y0 > $y} { lappend gaps $y $y0 }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} { lappend gaps $y $top }

    if {$i == 0} {
      set run $gaps
    } elseif {$gaps ne $run} {
      foreach {y0 y1} $run { lappend rects [list $start $y0 $x $y1] }
      set start $x
      set run $gaps
    }
  }
  foreach {y0 y1} $run { lappend rects [list $start $y0 $right $y1] }
  return $rects
}

# Both sweep directions are tried and the one with fewer rectangles is kept. Pins in a
# row along an edge give one rectangle a pin across the row, where slabs across them
# give two.
proc obstruction_rects {outline openings} {
  set transpose {apply {{rect} { lassign $rect a b c d; list $b $a $d $c }}}
  set by_x [slab_sweep $outline $openings]
  set by_y [lmap rect [slab_sweep [{*}$transpose $outline] [lmap rect $openings { {*}$transpose $rect }]] {
    {*}$transpose $rect
  }]
  return [expr {[llength $by_y] < [llength $by_x] ? $by_y : $by_x}]
}

proc microns {value} {
  global dbu
  set text [expr {double($value) / $dbu}]
  regsub {\.0$} $text {} text
  return $text
}

set obstruction_text "  OBS\n"
foreach layer $covered {
  set name [$layer getName]
  set rects [obstruction_rects $outline [dict get $openings $name]]
  utl::info FLW 174 "$name: [llength [dict get $openings $name]] openings, [llength $rects] obstruction rectangles."
  append obstruction_text "    LAYER $name ;\n"
  foreach rect $rects {
    append obstruction_text "     RECT  [join [lmap value $rect { microns $value }]] ;\n"
  }
}
append obstruction_text "  END\n"

# LEF
# The macro header and the pins come from write_abstract_lef. Its obstructions are
# replaced, and the supply pins keep only their shapes on the supply layer.
set stock $handoff/$design.stock.lef
write_abstract_lef -bloat_occupied_layers $stock
set input [open $stock]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
file delete $stock

set output [open $handoff/$design.lef.tmp w]
set pin {}
set in_obstruction 0
set obstruction_written 0
set supply_shapes 0
foreach line $lines {
  if {$in_obstruction} {
    if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    continue
  }

  if {[llength $pin] == 0 && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name]} {
    set pin [list $line]
    continue
  }
  if {[llength $pin]} {
    lappend pin $line
    if {!([regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin_name)} continue
    if {[lsearch -regexp $pin {^\s*USE\s+(POWER|GROUND)\s*;}] < 0} {
      puts $output [join $pin "\n"]
      set pin {}
      continue
    }

    # supply pin, supply layer only
    set in_port 0
    set keep 1
    foreach pin_line $pin {
      if {!$in_port} {
        if {[regexp {^\s*PORT\s*$} $pin_line]} {
          set in_port 1
          set port [list $pin_line]
          set shapes 0
        } else {
          puts $output $pin_line
        }
        continue
      }
      if {[regexp {^\s*END\s*$} $pin_line]} {
        set in_port 0
        if {$shapes} { puts $output [join [concat $port [list $pin_line]] "\n"] }
        continue
      }
      if {[regexp {^\s*LAYER\s+(\S+)} $pin_line -> layer_name]} {
        set keep [expr {$layer_name eq $supply_name}]
      }
      if {[regexp {^\s*(LAYER|RECT|POLYGON|VIA|WIDTH)\M} $pin_line] && !$keep} continue
      if {[regexp {^\s*(RECT|POLYGON|VIA)\M} $pin_line]} {
        incr shapes
        incr supply_shapes
      }
      lappend port $pin_line
    }
    set pin {}
    continue
  }

  if {[regexp {^\s*OBS\s*$} $line]} {
    puts -nonewline $output $obstruction_text
    set in_obstruction 1
    set obstruction_written 1
    continue
  }
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $design && !$obstruction_written} {
    puts -nonewline $output $obstruction_text
    set obstruction_written 1
  }
  puts $output $line
}
close $output

if {$supply_shapes == 0} {
  utl::error FLW 176 "write_abstract_lef gave no supply pin shape on $supply_name."
}
file rename -force $handoff/$design.lef.tmp $handoff/$design.lef
