source flow/common.tcl

read_db $build/floorplan.odb
read_libraries
read_constraints $::env(FLOW_SDC)

source flow/$design/clock_trunk.tcl

# TRUNK ALONE
# Everything but the tiles, the tap cells and the trunk is taken out, including the top's
# own registers, whose tree is built in the clock tree step.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tr_tile" || [string match TAPCELL* $master] || [string match clock_* [$inst getName]]} continue
  odb::dbInst_destroy $inst
}
check_placement -verbose

# TIMING
# The trunk runs on M6 along the spine and drops to the tiles on M7.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks clk -scenes slow -include_internal_latency

# Latest arrival of the rising clock edge, over the corners, in ps
proc latest_arrival {pin} {
  set latest 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival] * 1e12)}]
  }
  $paths finish
  return $latest
}

# REPORT
# Every tile clock pin at the slow corner, against the top tree's budget of 360 ps
# insertion and 30 ps skew.
set report [open $build/reports/clock_trunk.txt w]
set arrivals {}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == tr_tile"] -filter "lib_pin_name == clk"]
foreach name [lsort -dictionary [lmap pin $tile_pins { get_full_name $pin }]] {
  set arrival [latest_arrival [get_pins $name]]
  lappend arrivals $arrival
  puts $report [format "%-28s %6.1f ps" $name $arrival]
}
set top_leaf [get_pins [[[$top_leaf getFirstOutput] getInst] getName]/Y]
puts $report [format "%-28s %6.1f ps" [get_full_name $top_leaf] [latest_arrival $top_leaf]]

set insertion [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
puts $report [format "insertion %.1f ps (budget 360), skew %.1f ps (budget 30), slow corner, late" \
  $insertion $skew]
close $report

puts [exec cat $build/reports/clock_trunk.txt]
if {$insertion > 360 || $skew > 30} {
  utl::error FLW 132 "clock trunk misses its budget"
}
