source flow/platform.tcl

# DESIGN
# The netlists, parasitics and activity of the idle-power check, at the typical corner.
foreach vt {LVT SLVT} {
  foreach file [liberty_files typical $vt] { read_liberty $file }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design oncilla_tr

set tiles [get_cells -filter "ref_name == tr_tile"]
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  set ::clock_tree_built 1
}
read_sdc constraints/oncilla_tr/func.sdc

# CLASSES
# A cell whose output is part of a clock network counts as clock network, clock
# gates and the tree's delay buffers included. Hold cells are those that hold repair
# inserted (named hold*) and the delay cells (HB*), which serve hold alone.
proc cell_class {cell master} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return clock }
  }
  if {[regexp {^(hold[0-9]+|.*/hold[0-9]+)$} [get_full_name $cell]] || [string match HB* $master]} {
    return hold
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} { return register }
  return logic
}

set classes {clock register hold logic}
set levels {top tiles}
set cells {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master eq "tr_tile" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set level [expr {[string first / [get_full_name $cell]] < 0 ? "top" : "tiles"}]
  regexp {_(SL|L|R)$} $master -> vt
  lappend cells [list $cell $level [cell_class $cell $master] [dict get {L LVT SL SLVT R RVT} $vt]]
}

# POWER
# Each window's dump covers every net of the design, so the second replaces the first.
set windows {load idle}
foreach window $windows {
  read_vcd -scope idle_power_tb/bench/dut $::env(ACTIVITY_DIR)/$window.vcd
  set scene [sta::cmd_scene]
  foreach level $levels {
    foreach class [concat $classes total] { set dynamic($window,$level,$class) 0.0 }
    foreach vt {LVT SLVT RVT} { set leakage($window,$level,$vt) 0.0 }
    set count($level) 0
  }
  foreach entry $cells {
    lassign $entry cell level class vt
    lassign [sta::instance_power $cell $scene] internal switching leak total
    set dynamic($window,$level,$class) [expr {$dynamic($window,$level,$class) + $internal + $switching}]
    set dynamic($window,$level,total) [expr {$dynamic($window,$level,total) + $internal + $switching}]
    set leakage($window,$level,$vt) [expr {$leakage($window,$level,$vt) + $leak}]
    incr count($level)
  }
  set design_total($window) [lindex [sta::design_power $scene] 3]
}

# REPORT
proc mw {watts} { format %10.3f [expr {1e3 * $watts}] }

puts "power at the typical corner in mW, tiles as the sum of [llength $tiles]"
puts [format "%-22s %10s %10s %10s %10s" "" "load top" "load tiles" "idle top" "idle tiles"]
foreach class [concat $classes total] {
  set row [format "%-22s" "dynamic, $class"]
  foreach window $windows {
    foreach level $levels { append row " " [mw $dynamic($window,$level,$class)] }
  }
  puts $row
}
foreach vt {LVT SLVT RVT} {
  set row [format "%-22s" "leakage, $vt"]
  foreach window $windows {
    foreach level $levels { append row " " [mw $leakage($window,$level,$vt)] }
  }
  puts $row
}
set summed {}
foreach window $windows {
  set sum 0.0
  foreach level $levels {
    set sum [expr {$sum + $dynamic($window,$level,total)}]
    foreach vt {LVT SLVT RVT} { set sum [expr {$sum + $leakage($window,$level,$vt)}] }
  }
  puts [format "%s: %.3f mW over %d top and %d tile cells, design total %.3f mW" $window \
    [expr {1e3 * $sum}] $count(top) $count(tiles) [expr {1e3 * $design_total($window)}]]
  # The classes must add up to the design's own total.
  if {abs($sum - $design_total($window)) > 1e-3 * $design_total($window)} {
    puts "FAIL power_breakdown: the $window classes add up to [mw $sum] mW, not [mw $design_total($window)] mW"
    exit 1
  }
}
