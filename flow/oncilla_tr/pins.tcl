set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [$die yMax]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

# PIN TRACKS
# Edge pins of the top and of the tiles use every third M5 track from the origin. The
# tracks between carry the top's M5 power straps.
set pin_track_offset [expr {round(0.012 * $dbu)}]
set pin_track_pitch [expr {round(0.144 * $dbu)}]
set pin_size {0.024 0.4}

proc snap_to_pin_track {x} {
  global pin_track_offset pin_track_pitch
  return [expr {$pin_track_offset + round(double($x - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
}

# y is the die edge; place_pin takes the centre of the pin shape
proc place_port {name x y} {
  global dbu pin_size
  set inset [expr {[lindex $pin_size 1] / 2}]
  set y [expr {$y / double($dbu) + ($y == 0 ? $inset : -$inset)}]
  place_pin -pin_name $name -layer M5 -pin_size $pin_size -location [list [expr {$x / double($dbu)}] $y]
}

# x of a tile pin's shape centre, and whether it lies on the tile's south or north edge
proc tile_pin {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} { utl::error FLW 111 "tr_tile has no pin $name" }
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x != [snap_to_pin_track $x]} { utl::error FLW 112 "tr_tile pin $name is off the pin tracks" }
  set edge [expr {[$box yMin] == 0 ? "south" : [$box yMax] == [$master getHeight] ? "north" : "inside"}]
  return [list $x $edge]
}

proc pin_over_tile {port inst tile_pin_name edge} {
  global block die_top
  lassign [tile_pin [$inst getMaster] $tile_pin_name] x found
  if {$found ne $edge} { utl::error FLW 113 "tr_tile pin $tile_pin_name is on its $found side, not $edge" }
  set x [expr {[lindex [$inst getOrigin] 0] + $x}]
  place_port $port $x [expr {$edge eq "south" ? 0 : $die_top}]
}

# PER-TILE PINS
# Each slice enters straight below its tile, bit for bit under the tile's own pins, and
# each tile's scan chains leave straight above it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tr_tile"} continue
  regexp {^eq_data\[(\d+)\]$} [[[$inst findITerm "eq_data\[0\]"] getNet] getName] -> first
  set tile [expr {$first / 256}]
  for {set bit 0} {$bit < 256} {incr bit} {
    pin_over_tile "eq_data\[[expr {256 * $tile + $bit}]\]" $inst "eq_data\[$bit\]" south
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    pin_over_tile "scan_in\[[expr {4 * $tile + $chain}]\]" $inst "scan_in\[$chain\]" north
    pin_over_tile "scan_out\[[expr {4 * $tile + $chain}]\]" $inst "scan_out\[$chain\]" north
  }
}

# SOUTH MIDDLE
place_port eq_valid [snap_to_pin_track $die_middle] 0

# NORTH MIDDLE
# Fabric link west of the clocks, compute outputs and test pins east of them, one pin
# track apart, so that all of them sit above the top region.
proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set west [concat [bus cfg_rsp_data 0 31] cfg_rsp_valid cfg_rsp_ready \
  [bus cfg_req_data 0 31] cfg_req_valid cfg_req_ready cfg_rst_n]
set east [concat rst_n scan_en test_mode [bus scan_in 64 67] [bus scan_out 64 67] \
  [bus phase_code 0 9]]
set spacing $pin_track_pitch

set centre [snap_to_pin_track $die_middle]
place_port cfg_clk [expr {$centre - $spacing}] $die_top
place_port clk $centre $die_top
set x [expr {$centre - 2 * $spacing}]
foreach port [lreverse $west] {
  place_port $port $x $die_top
  set x [expr {$x - $spacing}]
}
set x [expr {$centre + 2 * $spacing}]
foreach port $east {
  place_port $port $x $die_top
  set x [expr {$x + $spacing}]
}

# CHECK
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 114 "port [$bterm getName] has no place"
  }
}
