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

proc swap_to_slvt {path_ends} {
  global lvt_tag slvt_tag
  set swaps 0
  foreach path_end $path_ends {
    foreach cell [data_path_cells $path_end] {
      set master [get_property $cell ref_name]
      if {![string match *$lvt_tag $master]} continue
      set faster [get_lib_cells -quiet */[regsub "$lvt_tag\$" $master $slvt_tag]]
      if {[llength $faster] == 0} continue
      replace_cell $cell [lindex $faster 0]
      incr swaps
    }
  }
  return $swaps
}

set lvt_tag _[dict get $vt_tags LVT]
set slvt_tag _[dict get $vt_tags SLVT]
set setup_margin 5                     ;# ps, for the gap between the flow's timing and sign-off's
set swapped 0
for {set round 1} {$round <= 20} {incr round} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $path_ends] == 0} break
  set round_swaps [swap_to_slvt $path_ends]
  utl::info FLW 141 "ECO round $round: [llength $path_ends] failing endpoints, $round_swaps cells to SLVT"
  incr swapped $round_swaps
  if {$round_swaps == 0} break
}
utl::info FLW 142 "ECO: $swapped cells moved to SLVT"

# SETUP INTO HARDENED BLOCKS
# A block's timing model takes each input at the slew that its own sign-off driving
# cell gives, but a broadcast pin driven across the spine arrives much slower, and
# the block's first cells slow with it. Flat timing found such paths up to 36 ps worse
# than the top did (top-r12: -29.9 ps at the slow corner into tile 0's
# config_change_reg, +5.8 ps at the top), and 58.6 ps worse at 314.7 ps of slew on
# the pin (top-r16: -9.4 ps flat, +49.2 ps at the top), so paths into a block's
# inputs keep a wider margin.
set block_cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { [$inst getMaster] getName } else continue
}]] {
  lappend block_cells {*}[get_cells -filter "ref_name == $master"]
}
if {[llength $block_cells] > 0} {
  set block_inputs [get_pins -of_objects $block_cells -filter "direction == input"]
  set block_margin 75                  ;# ps
  set block_swaps 0
  for {set round 1} {$round <= 20} {incr round} {
    set path_ends [find_timing_paths -path_delay max -to $block_inputs -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $block_margin]
    if {[llength $path_ends] == 0} break
    set round_swaps [swap_to_slvt $path_ends]
    utl::info FLW 146 "ECO block input round $round: [llength $path_ends] endpoints under $block_margin ps, $round_swaps cells to SLVT"
    incr block_swaps $round_swaps
    if {$round_swaps == 0} break
  }
  utl::info FLW 147 "ECO: $block_swaps cells on paths into hardened blocks moved to SLVT"
}

# HOLD BY VT SWAP
# A cell on a failing hold path moves from SLVT to LVT, and back again if a setup
# path through it then falls below the setup margin. Cells that the flow keeps from
# repair, such as a hand-built line, are swapped too, since the swap changes neither
# placement nor wiring.
proc worst_setup_through {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach path_end [find_timing_paths -path_delay max -through $pin] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

set hold_margin 2                      ;# ps
set slowed 0
for {set round 1} {$round <= 5} {incr round} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $path_ends] == 0} break
  set round_swaps 0
  foreach path_end $path_ends {
    foreach cell [data_path_cells $path_end] {
      if {$cell eq ""} continue
      set master [get_property $cell ref_name]
      if {![string match *$slvt_tag $master]} continue
      set slower [get_lib_cells -quiet */[regsub "$slvt_tag\$" $master $lvt_tag]]
      if {[llength $slower] == 0} continue
      set inst [sta::sta_to_db_inst $cell]
      set untouchable [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $cell [lindex $slower 0]
      if {[worst_setup_through $cell] < $setup_margin} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      } else {
        incr round_swaps
      }
      $inst setDoNotTouch $untouchable
    }
  }
  utl::info FLW 143 "ECO hold round $round: [llength $path_ends] failing endpoints, $round_swaps cells to LVT"
  incr slowed $round_swaps
  if {$round_swaps == 0} break
}
utl::info FLW 144 "ECO: $slowed cells moved to LVT for hold"

# MAX SLEW BY VT SWAP
# The flow repairs slew on placement wires only, and a routed net can come out over
# the limit (top-r4: a BUFx2 of the configuration broadcast to tiles 12 to 15 at
# 342.6 ps against 320 ps). The driver moves to SLVT, whose output is sharper on the
# same footprint, unless hold through it then falls below the hold margin.
proc max_slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc worst_hold_through {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach path_end [find_timing_paths -path_delay min -through $pin] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

# A load pin is over the limit where the net's wire slows the edge, and the net's
# driver is the cell to change (top-r10: a BUFx3 far out on a broadcast net at 339.2 ps,
# driven by an LVT inverter).
proc slew_driver {name} {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} { return [get_cells -of_objects $pin] }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} { return {} }
  return [get_cells -of_objects $drivers]
}

set sharpened 0
foreach pin [max_slew_violators] {
  set cell [slew_driver $pin]
  if {[llength $cell] == 0} continue
  set master [get_property $cell ref_name]
  if {![string match *$lvt_tag $master]} continue
  set faster [get_lib_cells -quiet */[regsub "$lvt_tag\$" $master $slvt_tag]]
  if {[llength $faster] == 0} continue
  replace_cell $cell [lindex $faster 0]
  if {[worst_hold_through $cell] < $hold_margin} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    continue
  }
  incr sharpened
}
utl::info FLW 145 "ECO: $sharpened slew drivers moved to SLVT, [llength [max_slew_violators]] pins over the slew limit left"

write_stage eco

# REPORTS
source flow/reports.tcl
stage_reports eco
report_worst_slack -min -digits 1
