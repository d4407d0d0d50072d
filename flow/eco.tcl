source flow/common.tcl

read_db $build/route.odb
read_libraries
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
set block [ord::get_db_block]

# SETUP BY VT SWAP
# The cells on each failing path move from LVT to SLVT. The flavours share their
# footprints and pins, so placement, routing and parasitics stay as they are. The
# resizer's own repair is not used here, since it crashes on a routed database.
proc data_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "CLK"} {
      lappend cells $cell
      break
    }
    lappend cells $cell
  }
  return [lsort -unique $cells]
}

set lvt_tag _[dict get $vt_tags LVT]
set slvt_tag _[dict get $vt_tags SLVT]
set setup_margin 5                     ;# ps, for the gap between the flow's timing and sign-off's
set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $path_ends] == 0} break
  set round_swaps 0
  foreach path_end $path_ends {
    foreach cell [data_path_cells $path_end] {
      set master [get_property $cell ref_name]
      if {![string match *$lvt_tag $master]} continue
      set faster [get_lib_cells -quiet */[regsub "$lvt_tag\$" $master $slvt_tag]]
      if {[llength $faster] == 0} continue
      replace_cell $cell [lindex $faster 0]
      incr round_swaps
    }
  }
  utl::info FLW 141 "ECO round $round: [llength $path_ends] failing endpoints, $round_swaps cells to SLVT"
  incr swapped $round_swaps
  if {$round_swaps == 0} break
}
utl::info FLW 142 "ECO: $swapped cells moved to SLVT"
write_stage eco

# REPORTS
source flow/reports.tcl
stage_reports eco
report_worst_slack -min -digits 1
