# DIE AND ROWS
# 110 x 0.432 um by 490 rows holds the routed tile, with its tree, repair and hold
# buffers, at 58%, and keeps the tile on the top's site and M5 grids. The rows stop one row short
# of the north and south edges, or pdngen drops the vias of the outer rails.
set die_width 47.52
set die_height 132.3
set row_height 0.27
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# TAPCELLS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# PIN TRACKS
# Edge pins use every third M5 track (0.012 + 0.144 k um), and the top's minimum-width
# M5 straps run on the tracks between.
source flow/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5_track_start [expr {round(0.012 * $dbu)}]
set m5_pitch [expr {round(0.144 * $dbu)}]
set m5_width 0.024
set pin_depth 0.192
set edge_margin [expr {round(0.5 * $dbu)}]
set m5_clearance [expr {round((0.024 + $m5_width / 2) * $dbu)}]
set m5_tracks [free_tracks $m5_track_start $m5_pitch $edge_margin \
  [expr {round($die_width * $dbu) - $edge_margin}] [strap_spans M5 x $m5_clearance]]

proc place_edge_pin {name x edge} {
  global dbu die_height pin_depth m5_width
  set y [expr {$edge eq "south" ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size [list $m5_width $pin_depth]
}

# SOUTH EDGE
# The slice enters in symbol order with bit 0 at the west, and the valid sits in the middle.
set south_pins [concat [lrange [ports {eq_data[*]}] 0 127] eq_valid [lrange [ports {eq_data[*]}] 128 255]]
foreach name $south_pins x [spread $m5_tracks [llength $south_pins]] {
  place_edge_pin $name $x south
}

# NORTH EDGE
# Chain c is stitched through the c-th quarter of the tile, down its west half and
# up its east half, so its ports sit above those halves.
set quarter [expr {$die_width * $dbu / $scan_chains}]
set north_tracks $m5_tracks
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach name [list scan_in\[$chain\] scan_out\[$chain\]] fraction {0.25 0.75} {
    set best [nearest $north_tracks [expr {($chain + $fraction) * $quarter}]]
    place_edge_pin $name [lindex $north_tracks $best] north
    set north_tracks [lreplace $north_tracks $best $best]
  }
}

set north_pins [concat [ports {coef1[*]}] [ports {coef2[*]}] [ports {threshold1[*]}] \
  [ports {threshold2[*]}] [ports {radius0[*]}] [ports {radius1[*]}] [ports {radius2[*]}] \
  reset scan_en result_valid [ports {result[*]}]]
foreach name $north_pins x [spread $north_tracks [llength $north_pins]] {
  place_edge_pin $name $x north
}

# CLOCK PIN
# The clock enters at the tile's centre on M6 from the top's M7, between two M6 straps.
set m6_layer [[ord::get_db_tech] findLayer M6]
set m6_width [expr {round(0.032 * $dbu)}]
set m6_tracks [free_tracks [expr {round(0.016 * $dbu)}] [expr {round(0.064 * $dbu)}] 0 \
  [expr {round($die_height * $dbu)}] [strap_spans M6 y [expr {round(0.032 * $dbu) + $m6_width / 2}]]]
set centre_x [expr {round($die_width * $dbu / 2)}]
set centre_y [expr {round($die_height * $dbu / 2)}]
set clock_y [lindex $m6_tracks [nearest $m6_tracks $centre_y]]
set clock_pin [odb::dbBPin_create [$block findBTerm clk]]
set half_length [expr {round(0.5 * $dbu)}]
odb::dbBox_create $clock_pin $m6_layer [expr {$centre_x - $half_length}] [expr {$clock_y - $m6_width / 2}] \
  [expr {$centre_x + $half_length}] [expr {$clock_y + $m6_width / 2}]
$clock_pin setPlacementStatus FIRM
