set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP POSITIONS
# The clock reaches each tile's centre pin on M7 from the spine, so the M7 straps must
# leave that track free over every tile. The straps repeat at an eighth of the tile
# pitch, which puts every tile's clock pin at one of two offsets in that period
# (the top region shifts the east half), and they are centred in the widest gap.
set clock_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tr_tile"} continue
  set box [[$inst findITerm clk] getBBox]
  lappend clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set clock_x [lsort -integer $clock_x]
set tile_pitch [expr {[lindex $clock_x 1] - [lindex $clock_x 0]}]
set period [expr {$tile_pitch / 8}]

set offsets {}
foreach x $clock_x { lappend offsets [expr {$x % $period}] }
set offsets [lsort -integer -unique $offsets]
set widest 0
foreach this $offsets next [concat [lrange $offsets 1 end] [expr {[lindex $offsets 0] + $period}]] {
  if {$next - $this > $widest} {
    set widest [expr {$next - $this}]
    set m7_offset [expr {(($this + $next) / 2) % $period}]
  }
}
set m7_period [expr {$period / double($dbu)}]
set m7_offset [expr {$m7_offset / double($dbu)}]

# TOP GRID
# The tiles' edge pins sit on every third M5 track from the origin (0.012 + 0.144 k um),
# and the top's M5 straps are minimum-width wires on the tracks between, so they cross
# the south strip and the spine without blocking any pin of a tile or of the top.
# A pair every 10.368 um is enough for the top's rows. Each strap drops to every rail
# through landings on M3 and M4, and at a pair every 2.592 um their 36,960 landings
# on M4 blocked the spine's horizontal runs (run top-r1).
# M8 and M9 carry power only, and the supply pins are the M9 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.024 -spacing [expr {1.296 - 0.024}] -pitch 10.368 -offset 0.060
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_period - 0.544}] \
  -pitch [expr {2 * $m7_period}] -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches widened to the spacing that the deck checks on V6 and V8, which pdngen's
# own arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE GRIDS
# Each tile's supply pins are its M6 straps, joined to the top's M7 straps that cross it.
define_pdn_grid -name tile -macro -cells tr_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen
source flow/$design/strap_ends.tcl
