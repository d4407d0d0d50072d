set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc to_microns {values} {
  global dbu
  return [lmap value $values { expr {$value / double($dbu)} }]
}

# TILES IN SYMBOL ORDER
# A tile's place in the row follows the equalizer slice on its eq_data pins.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tr_tile"} continue
  set net [[$inst findITerm "eq_data\[0\]"] getNet]
  if {![regexp {^eq_data\[(\d+)\]$} [$net getName] -> bit] || $bit % 256 != 0} {
    utl::error FLW 101 "[$inst getName]: eq_data\[0\] is on net [$net getName], not on a slice boundary"
  }
  lappend tiles [list [expr {$bit / 256}] $inst]
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 16 || [lindex $tiles 0 0] != 0 || [lindex $tiles end 0] != 15} {
  utl::error FLW 102 "expected tiles 0 to 15, found [llength $tiles]"
}

# GRID
# Horizontal sizes and tile origins are multiples of 0.432 um, which is 8 sites and a
# whole number of M3 and M5 pitches, so every tile pin lands on the top's tracks.
# Vertical sizes are whole rows.
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set grid [to_dbu 0.432]

set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
if {$tile_width % $grid != 0 || $tile_height % $row_height != 0} {
  utl::error FLW 103 "tr_tile is [join [to_microns [list $tile_width $tile_height]] { x }] um,\
    off the 0.432 um grid or the rows"
}

# OUTLINE
# One empty row at the south and north die edges keeps the outer rails inside the die.
set channel [to_dbu 5.184]              ;# between tiles, and between the top region and tiles 7 and 8
set top_region [to_dbu 30.24]           ;# between tiles 7 and 8
set edge_margin $row_height
set south_strip [expr {18 * $row_height}]
set north_spine [expr {74 * $row_height}]

set tile_pitch [expr {$tile_width + $channel}]
set die_width [expr {16 * $tile_pitch + $top_region}]
set die_height [expr {2 * $edge_margin + $south_strip + $tile_height + $north_spine}]
set tile_y [expr {$edge_margin + $south_strip}]
set top_region_left [expr {8 * $tile_pitch}]
set top_region_right [expr {$top_region_left + $top_region}]

initialize_floorplan -site $site \
  -die_area [to_microns [list 0 0 $die_width $die_height]] \
  -core_area [to_microns [list 0 $edge_margin $die_width [expr {$die_height - $edge_margin}]]]
source $platform_dir/openRoad/make_tracks.tcl

# ROWS
# The channels between tiles carry no cells. In the tile band only the top region keeps
# its rows, and the south strip and the north spine keep rows over the full width.
set band_bottom $tile_y
set band_top [expr {$tile_y + $tile_height}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y < $band_bottom || $y >= $band_top} continue
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $top_region_left $y $orient HORIZONTAL \
    [expr {$top_region / $site_width}] $site_width
}

# TILE PLACEMENT
# West to east in symbol order and all facing north, so that each slice enters under
# its own tile and every tile pin has the same offset from its tile's origin. Tiles 0
# and 15 stand at the die edges.
foreach entry $tiles {
  lassign $entry index inst
  set x [expr {$index * $tile_pitch}]
  if {$index >= 8} {
    set x [expr {$x + $top_region + $channel}]
  }
  $inst setOrient R0
  $inst setOrigin $x $tile_y
  $inst setPlacementStatus FIRM
}

utl::info FLW 104 "die [join [to_microns [list $die_width $die_height]] { x }] um,\
  top region [join [to_microns [list $top_region_left $top_region_right]] { to }] um"

# TAPCELLS
# The rows end at the tiles' edges, so no halo is cut from them.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# POWER GRID AND PINS
source flow/$design/pdn.tcl
source flow/$design/pins.tcl
