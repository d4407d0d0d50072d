source flow/platform.tcl
source flow/$::env(DESIGN)/config.tcl
set stage $::env(CHECK_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# RESULTS
# A miss whose key stands in signoff/pending is reported and does not fail the run.
# A pending key whose check passes fails it, so that the row is removed.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    set key [lindex [string trim $line] 0]
    if {$key ne "" && ![string match #* $key] && ![string match *:* $key]} { lappend pending $key }
  }
  close $file
}
set passed 0
set failed 0
set missed 0

proc judge {name ok figure} {
  global design pending passed failed missed
  set key ${design}_$name
  if {$ok && $key in $pending} {
    puts "FAIL    $key: $figure, but signoff/pending still lists it"
    incr failed
  } elseif {$ok} {
    puts "PASS    $key: $figure"
    incr passed
  } elseif {$key in $pending} {
    puts "PENDING $key: $figure"
    incr missed
  } else {
    puts "FAIL    $key: $figure"
    incr failed
  }
}

# Value of a key of the level's locked limits.
proc limit {design key} {
  set file [open signoff/$design.limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line "^$key\\s*=\\s*\"?(\[^\"\\s\]+)" $text -> value]} {
    utl::error FLW 141 "signoff/$design.limits.toml has no $key"
  }
  return $value
}

proc level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc centre_x {box} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
proc centre_y {box} { return [expr {([$box yMin] + [$box yMax]) / 2}] }

# ROUTING LAYERS
# Signals stay on M1 to the level's top layer, in the flow's settings and its pins,
# and the supply grid ends on the level's supply layer.
set top_layer [limit $design top_layer]
set supply_layer [limit $design top_supply_layer]
judge routing_setting [expr {[level $max_routing_layer] <= [level $top_layer]}] \
  "flow routes signals on $min_routing_layer to $max_routing_layer, limit $top_layer"

set highest_pin 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { set highest_pin [expr {max($highest_pin, [[$box getTechLayer] getRoutingLevel])}] }
  }
}
judge signal_pin_layers [expr {$highest_pin <= [level $top_layer]}] "highest signal pin on level $highest_pin"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set highest 0
  if {$net ne "NULL"} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} { set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}] }
      }
    }
  }
  set pin_layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  judge supply_$name [expr {$highest == [level $supply_layer] && $supply_layer in $pin_layers}] \
    "grid up to level $highest, pins on [join $pin_layers ,], limit $supply_layer"
}

# TILE
if {$design eq "tr_tile"} {
  set die_top [$die yMax]
  set die_bottom [$die yMin]

  # UTILIZATION
  # Cell area over the core without taps and endcaps. The figure with them is reported too.
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set logic 0.0
  set physical 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
      set physical [expr {$physical + $area}]
    } else {
      set logic [expr {$logic + $area}]
    }
  }
  set utilization [expr {$logic / $core_area}]
  judge utilization [expr {$utilization <= 0.58}] [format "%.1f%% of the core (%.0f um2 of cells in %.0f um2),\
    %.1f%% with taps and endcaps, target 58%%" [expr {100 * $utilization}] [expr {$logic / $dbu / $dbu}] \
    [expr {$core_area / $dbu / $dbu}] [expr {100 * ($logic + $physical) / $core_area}]]

  # KEEP-OUTS
  # The rows stop one row short of the north and south edges.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set lowest $die_top
  set highest $die_bottom
  foreach row [$block getRows] {
    set box [$row getBBox]
    set lowest [expr {min($lowest, [$box yMin])}]
    set highest [expr {max($highest, [$box yMax])}]
  }
  judge edge_rows [expr {$lowest - $die_bottom >= $row_height && $die_top - $highest >= $row_height}] \
    "rows from [microns $lowest] to [microns $highest] um in a die of [microns $die_top] um"

  # PIN SIDES
  # The slice and its valid enter on the south edge, the clock at the centre on M6,
  # and every other signal on the north edge, all on the edge pins' M5 tracks.
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [centre_x $box]
    if {$name eq "clk"} {
      set ok [expr {$layer eq "M6" && abs($x - [$die xMax] / 2) <= $dbu && abs([centre_y $box] - $die_top / 2) <= 3 * $dbu}]
    } elseif {[string match eq_* $name]} {
      set ok [expr {$layer eq "M5" && [$box yMin] == $die_bottom && ($x - round(0.012 * $dbu)) % round(0.144 * $dbu) == 0}]
    } else {
      set ok [expr {$layer eq "M5" && [$box yMax] == $die_top && ($x - round(0.012 * $dbu)) % round(0.144 * $dbu) == 0}]
    }
    if {!$ok} { lappend misplaced $name }
  }
  judge pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their side or track [lrange $misplaced 0 4]"
}

# TOP
if {$design eq "oncilla_tr"} {
  set die_top [$die yMax]
  set grid [expr {round(0.432 * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Tiles by the slice on their eq_data pins, through the port buffers.
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tr_tile"} continue
    set net [[$inst findITerm "eq_data\[0\]"] getNet]
    while {[llength [$net getBTerms]] == 0 && [$net getFirstOutput] ne "NULL"} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    regexp {\[(\d+)\]} [[lindex [$net getBTerms] 0] getName] -> bit
    lappend tiles [list [expr {$bit / 256}] $inst]
  }
  set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
  set tile_master [[lindex $tiles 0] getMaster]

  # TILE PLACEMENT
  # Sixteen tiles in symbol order from west to east, all facing north and fixed, with
  # origins and sizes on the 0.432 um grid and whole rows.
  set off_grid {}
  set turned {}
  set previous ""
  set order_ok [expr {[llength $tiles] == 16}]
  foreach inst $tiles {
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || ($y - [$die yMin]) % $row_height != 0} { lappend off_grid "[$inst getName] at [microns $x] [microns $y]" }
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend turned [$inst getName] }
    if {$previous ne "" && [[$previous getBBox] xMax] > $x} { set order_ok 0 }
    set previous $inst
  }
  judge tile_order $order_ok "[llength $tiles] tiles, west to east in symbol order"
  judge tile_grid [expr {[llength $off_grid] == 0 && [$tile_master getWidth] % $grid == 0 && [$tile_master getHeight] % $row_height == 0}] \
    "[llength $off_grid] tile origins off the grid [lrange $off_grid 0 2], tile [microns [$tile_master getWidth]] x [microns [$tile_master getHeight]] um"
  judge tile_orientation [expr {[llength $turned] == 0}] "[llength $turned] tiles not R0 and fixed [lrange $turned 0 2]"

  # Tile pins on the top's M5 tracks, and on every third of them.
  set m5 [$tech findLayer M5]
  set tracks [dict create]
  foreach x [[$block findTrackGrid $m5] getGridX] { dict set tracks $x 1 }
  set off_track 0
  set pin_count 0
  foreach inst $tiles {
    set origin_x [lindex [$inst getOrigin] 0]
    foreach mterm [$tile_master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m5} continue
          set x [expr {$origin_x + [centre_x $box]}]
          incr pin_count
          if {![dict exists $tracks $x] || ($x - round(0.012 * $dbu)) % round(0.144 * $dbu) != 0} { incr off_track }
        }
      }
    }
  }
  judge tile_pin_tracks [expr {$pin_count > 0 && $off_track == 0}] "$off_track of $pin_count tile M5 pins off the top's pin tracks"

  # The tile keeps to its own layers.
  set tile_top_layer [limit tr_tile top_layer]
  set highest 0
  foreach mterm [$tile_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}] }
    }
  }
  foreach box [$tile_master getObstructions] {
    if {[[$box getTechLayer] getType] eq "ROUTING"} { set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}] }
  }
  judge tile_layers [expr {$highest <= [level $tile_top_layer]}] "tile pins and obstructions up to level $highest, limit $tile_top_layer"

  # KEEP-OUTS
  # In the tile band only the top region between tiles 7 and 8 holds rows and cells.
  # Every tile has a channel on each side that faces a tile or the top region, at most
  # 12 um wide.
  set band_bottom [[[lindex $tiles 0] getBBox] yMin]
  set band_top [[[lindex $tiles 0] getBBox] yMax]
  set tile_7 [[lindex $tiles 7] getBBox]
  set tile_8 [[lindex $tiles 8] getBBox]
  set region_left [$tile_8 xMin]
  set region_right [$tile_7 xMax]
  set stray_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} continue
    if {[$box xMin] < [$tile_7 xMax] || [$box xMax] > [$tile_8 xMin]} { incr stray_rows; continue }
    set region_left [expr {min($region_left, [$box xMin])}]
    set region_right [expr {max($region_right, [$box xMax])}]
  }
  set channels [list [expr {$region_left - [$tile_7 xMax]}] [expr {[$tile_8 xMin] - $region_right}]]
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    if {$index == 8} continue
    lappend channels [expr {[[[lindex $tiles $index] getBBox] xMin] - [[[lindex $tiles [expr {$index - 1}]] getBBox] xMax]}]
  }
  set narrowest [tcl::mathfunc::min {*}$channels]
  set widest [tcl::mathfunc::max {*}$channels]
  judge channels [expr {$narrowest > 0 && $widest <= 12 * $dbu}] \
    "[llength $channels] channels from [microns $narrowest] to [microns $widest] um, limit 12 um"

  set stray_cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tr_tile" || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $band_bottom || [$box yMin] >= $band_top} continue
    if {[$box xMin] < $region_left || [$box xMax] > $region_right} { incr stray_cells }
  }
  judge keep_outs [expr {$stray_rows == 0 && $stray_cells == 0}] \
    "$stray_rows rows and $stray_cells cells in the tile band outside the top region\
    ([microns $region_left] to [microns $region_right] um)"

  # PIN SIDES
  # Each slice enters below its tile and each tile's chains leave above it, eq_valid
  # enters at the south middle, and every other signal sits at the north middle.
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [centre_x $box]
    set south [expr {[$box yMin] == [$die yMin]}]
    set north [expr {[$box yMax] == $die_top}]
    if {[regexp {^eq_data\[(\d+)\]$} $name -> bit]} {
      set tile [[lindex $tiles [expr {$bit / 256}]] getBBox]
      set ok [expr {$south && $x > [$tile xMin] && $x < [$tile xMax]}]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 64} {
      set tile [[lindex $tiles [expr {$chain / 4}]] getBBox]
      set ok [expr {$north && $x > [$tile xMin] && $x < [$tile xMax]}]
    } else {
      set side [expr {$name eq "eq_valid" ? $south : $north}]
      set ok [expr {$side && $x > $region_left && $x < $region_right}]
    }
    if {!$ok} { lappend misplaced $name }
  }
  judge pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"
}

# SCAN CHAINS
# Each chain runs from its scan_in port through buffers and scan flops to its own
# scan_out port, its flops share one clock port, and every scan flop is on a chain.
# The chains are stitched after global placement.

# Inputs reached from a net through buffers, as {port BTERM} or {pin ITERM}.
proc scan_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[scan_loads [$output getNet]] }
      }
    } else {
      lappend loads [list pin $term]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port $bterm] }
  }
  return $loads
}

# The clock port behind a flop, through buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Flops (or, at the top, tiles) of a chain in order, and what is wrong with it.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next {}
    foreach load [scan_loads $net] {
      lassign $load kind term
      if {$kind eq "port"} {
        if {[string match scan_out* [$term getName]]} { lappend next $load }
      } elseif {[[$term getMTerm] getName] eq "SI" || [string match scan_in* [[$term getMTerm] getName]]} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} { return [list $flops "forks or ends after [llength $flops] flops"] }
    lassign [lindex $next 0] kind term
    if {$kind eq "port"} {
      if {[$term getName] ne "scan_out\[$chain\]"} { return [list $flops "ends at [$term getName]"] }
      return [list $flops ""]
    }
    set inst [$term getInst]
    if {$inst in $flops} { return [list $flops "loops"] }
    lappend flops $inst
    if {[[$inst getMaster] getName] eq "tr_tile"} {
      regexp {\[(\d+)\]} [[$term getMTerm] getName] -> tile_chain
      set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
    } else {
      set net [[$inst findITerm QN] getNet]
    }
  }
}

if {$stage in {floorplan}} {
  puts "NOTE    ${design}_scan_chains: not judged on the $stage database, before the chains are stitched"
} else {
  set expected [expr {$design eq "tr_tile" ? [dict create clk {0 1 2 3}] : [dict create clk {64 65 66} cfg_clk {67}]}]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  set on_chains 0
  set faults {}
  dict for {clock chains} $expected {
    foreach chain $chains {
      lassign [trace_chain $chain] flops fault
      if {$fault ne ""} { lappend faults "chain $chain $fault" }
      set clocks [lsort -unique [lmap flop $flops { clock_port $flop }]]
      if {$clocks ne [list $clock]} { lappend faults "chain $chain on [join $clocks ,]" }
      incr on_chains [llength $flops]
      puts [format "        chain %d: %d flops on %s" $chain [llength $flops] [join $clocks ,]]
    }
  }
  set chain_count [llength [concat {*}[dict values $expected]]]
  if {$design eq "tr_tile" && $scan_chains != $chain_count} { lappend faults "flow sets $scan_chains chains" }
  if {$on_chains != $scan_flops} { lappend faults "$on_chains of $scan_flops scan flops on the chains" }
  judge scan_chains [expr {[llength $faults] == 0}] \
    "$chain_count chains, $on_chains of $scan_flops scan flops[expr {[llength $faults] ? ", [join $faults {; }]" : ""}]"

  # The tiles' chains pass straight through the top.
  if {$design eq "oncilla_tr"} {
    set broken {}
    for {set chain 0} {$chain < 64} {incr chain} {
      lassign [trace_chain $chain] passed_through fault
      if {$fault ne "" || $passed_through ne [list [lindex $tiles [expr {$chain / 4}]]]} {
        lappend broken $chain
      }
    }
    judge tile_scan_chains [expr {[llength $broken] == 0}] "[llength $broken] of 64 tile chains not passed straight through [lrange $broken 0 4]"
  }
}

puts "$passed passed, $failed failed"
if {$missed > 0} {
  puts "$missed pending"
}
if {$failed > 0} {
  utl::error FLW 140 "$design misses $failed floorplan or scan targets on $stage.odb"
}
