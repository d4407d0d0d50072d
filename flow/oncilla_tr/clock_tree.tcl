# TRUNK
source flow/$design/clock_trunk.tcl

# LOCAL TREES
# The tree builder gets only the nets below the trunk: the seventeenth leaf, the
# spine leaves, the fabric clock and every net behind one of
# their clock gates. Given no list it would buffer the trunk again, and a gated net
# left out of the list would get no tree.
proc gated_nets {roots} {
  set nets {}
  set pending $roots
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

set fabric_clock [[$block findBTerm cfg_clk] getNet]
set spine_leaves [lsearch -all -inline -regexp [lmap net [$block getNets] { $net getName }] {^clock_spine_leaf[0-9]+_net$}]
set tree_nets [gated_nets [concat [list $top_leaf $fabric_clock] [lmap name $spine_leaves { $block findNet $name }]]]
utl::info FLW 133 "clock tree below the trunk on [llength $tree_nets] nets"

# The net names go in as one plain string, since the tree builder splits it at spaces
# and would keep the braces of a Tcl list around names with brackets.
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets { $net getName }]] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# BALANCE
# The tree builder balances each net's tree alone, so registers behind a clock gate
# come later than those on the net in front of it. Every leaf net whose registers
# all arrive more than the window ahead of the latest top register gets a delay
# buffer after its driver, round by round, until no net is that early. A tree that
# does not settle in four rounds stops the stage.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set window 60                           ;# ps, at the slow corner
set delay_buffer BUFx2_ASAP7_75t_L

proc latest_arrival {pin} {
  set latest 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival] * 1e12)}]
  }
  $paths finish
  return $latest
}

set balance_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  report_worst_slack -max > /dev/null
  set net_arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    dict lappend net_arrivals $net [latest_arrival $pin]
  }
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $net_arrivals]]]
  set padded 0
  dict for {net arrivals} $net_arrivals {
    if {[tcl::mathfunc::max {*}$arrivals] >= $latest - $window} continue
    if {[llength [$net getITerms]] != [llength $arrivals] + 1} continue
    set name clock_balance$balance_buffers
    insert_buffer -net [$net getName] -buffer_cell $delay_buffer -buffer_name $name -net_name ${name}_net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match $name* [$inst getName]]} { [[$inst findITerm Y] getNet] setSigType CLOCK }
    }
    incr balance_buffers
    incr padded
  }
  utl::info FLW 135 [format "balance round %d: latest register %.1f ps, %d nets delayed" $round $latest $padded]
  if {$padded == 0} break
  estimate_parasitics -placement
}
if {$padded > 0} {
  utl::error FLW 136 "balancing left leaf nets early after four rounds"
}
