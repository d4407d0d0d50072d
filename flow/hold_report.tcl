source flow/common.tcl

set stage $::env(HOLD_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set report [open $build/reports/$stage.hold.txt w]

# HOLD CELLS
# Cells that hold repair inserted, by the endpoint that they delay. A chain of them is
# followed to the first load that is not one of them, and the chain counts there.
proc is_hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_port_buffer {inst} {
  regexp {^(input|output)[0-9]+$} [$inst getName]
}

# The port or register that drives a chain, through port buffers.
proc chain_source {inst} {
  set driver [[[$inst findITerm A] getNet] getBTerms]
  if {[llength $driver]} { return [lindex $driver 0] }
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {[is_hold_cell $driver] || [is_port_buffer $driver]} { return [chain_source $driver] }
    return $term
  }
}

proc endpoints {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set load [$term getInst]
    if {[is_hold_cell $load] || [is_port_buffer $load]} {
      lappend found {*}[endpoints $load]
    } else {
      lappend found $term
    }
  }
  foreach port [$net getBTerms] { lappend found $port }
  return $found
}

# The group of a chain: a tile pin by its port group and tile, an output by its port,
# then an input by its port, a scan input, and a register path by the function of the
# register that launches it.
proc tile_group {endpoint} {
  set inst [$endpoint getInst]
  regexp {\[([0-9]+)\\?\]} [$inst getName] -> tile
  set port [regsub {\[.*} [[$endpoint getMTerm] getName] {}]
  switch -glob $port {
    eq_data { return [format "tile eq_data, tile %02d" $tile] }
    eq_valid { return "tile eq_valid" }
    scan* { return "tile scan" }
    reset { return "tile reset" }
    default { return "tile broadcast" }
  }
}

proc register_group {name} {
  foreach {pattern group} {
    *u_adder_tree*result_q* "stage-7 capture"
    *u_adder_tree* "adder tree"
    *u_reset* "reset"
    *reset_sync* "reset"
    *u_crossing* "link crossing"
    *u_decoder* "link decoder"
    *u_register_file* "register file"
    *u_broadcast* "broadcast"
    *u_loop_filter* "loop"
    *u_lock_monitor* "lock monitor"
    *u_trace* "trace"
  } {
    if {[string match $pattern $name]} { return $group }
  }
  return "other"
}

proc chain_group {inst} {
  set endpoints [endpoints $inst]
  foreach endpoint $endpoints {
    if {[string match *dbBTerm* $endpoint]} { return "output [regsub {\[.*} [$endpoint getName] {}]" }
    if {[[[$endpoint getInst] getMaster] getName] eq "tr_tile"} { return [tile_group $endpoint] }
  }
  set source [chain_source $inst]
  if {[string match *dbBTerm* $source]} {
    set port [regsub {\[.*} [$source getName] {}]
    if {$port in {eq_data eq_valid reset scan_en scan_in test_mode rst_n cfg_rst_n}} { return "input $port" }
    if {[string match cfg_* $port]} { return "input link" }
    return "input broadcast"
  }
  foreach endpoint $endpoints {
    if {[[$endpoint getMTerm] getName] eq "SI"} { return "scan input" }
  }
  if {$source eq ""} { return "register path, no driver" }
  return "register path from [register_group [[$source getInst] getName]]"
}

set counts [dict create]
set masters [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr total
  set group [chain_group $inst]
  dict incr counts $group
  dict incr masters "$group,[[$inst getMaster] getName]"
}

puts $report "hold cells of $design at $stage: $total"
foreach group [lsort [dict keys $counts]] {
  set by_master {}
  dict for {key count} $masters {
    if {[string first "$group," $key] == 0} { lappend by_master "[string range $key [string length $group,] end] $count" }
  }
  puts $report [format "  %-40s %6d  (%s)" $group [dict get $counts $group] [join [lsort $by_master] {, }]]
}

# HOLD CHECKS
# The equalizer bus at both corners as the stage times it: at the top into tiles 0, 7,
# 8 and 15, in the tile from its pins. A routed stage is timed with its extracted
# parasitics, an earlier one with estimated wires. The constraints are read once the
# clock wires are known, so that the reference register is the one sign-off takes.
read_libraries
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$stage in {route eco final}} {
  foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
foreach {label pin} [array get ::clock_arrival::chosen] { puts $report "reference register $label" }

if {[llength [get_cells -quiet -filter "ref_name == tr_tile"]]} {
  set endpoints {}
  foreach {tile bit} {0 0 0 255 7 0 7 255 8 0 8 255 15 0 15 255} {
    lappend endpoints [get_pins "gen_tile\\\[$tile\\\].u_tile/eq_data\[$bit\]"]
  }
  set option -to
} else {
  set endpoints [get_ports {eq_data[0] eq_data[128] eq_data[255]}]
  set option -from
}
close $report
foreach corner {fast slow} {
  foreach endpoint $endpoints {
    report_checks -path_delay min $option $endpoint -scenes $corner -format full_clock_expanded \
      -digits 1 >> $build/reports/$stage.hold.txt
  }
}
