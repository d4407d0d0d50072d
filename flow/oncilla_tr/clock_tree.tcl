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
# and would keep the braces of a Tcl list around names with brackets. The buffers are
# SLVT like the tiles' trees, so that top and tile registers move together between
# corners. With LVT buffers the top's mean came 4.7 ps further ahead at the fast corner
# for the same slow-corner balance (top-c3).
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets { $net getName }]] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# BALANCE
# The tree builder balances each net's tree alone, so registers behind a clock gate
# come later than those on the net in front of it. The top's registers are brought to
# the tiles' registers instead, since the port budgets count from the top's mean and a
# tile captures the equalizer bus. The target is the mean arrival at the tile clock
# pins plus the middle of a tile's own tree, from the earliest and latest register
# arrival that its timing model gives. Every leaf net whose registers all arrive more
# than the window ahead of the target gets a delay buffer after its driver, round by
# round, until no net is that early. A tree that does not settle in six rounds stops
# the stage. Arrivals are midway between early and late at the slow corner, as the
# port budgets take them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set window 15                           ;# ps, at the slow corner
set delay_buffer BUFx2_ASAP7_75t_SL
set buffer_step 20                      ;# ps, a little over one buffer's delay

# Each new delay buffer drives the leaf's registers. A BUFx2 driving 14 trace
# registers gave 60.5 ps of clock slew at TT against the 60 ps limit (top-r16), so a
# leaf of more than eight registers gets a BUFx4.
set strong_delay_buffer BUFx4_ASAP7_75t_SL
set strong_buffer_loads 8

proc mid_arrival {pin} {
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne "slow"} continue
      set time [expr {[$path arrival] * 1e12}]
      set arrival($side) [expr {[info exists arrival($side)] ? [tcl::mathfunc::$side $arrival($side) $time] : $time}]
    }
    $paths finish
  }
  return [expr {($arrival(min) + $arrival(max)) / 2}]
}

proc tile_tree_latency {} {
  set library [lindex [macro_views slow.lib] 0]
  set file [open $library]
  set text [read $file]
  close $file
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> latency($side)]} {
      utl::error FLW 137 "$library gives no ${side}_clock_tree_path"
    }
  }
  return [expr {($latency(min) + $latency(max)) / 2}]
}

report_worst_slack -max > /dev/null
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == tr_tile"] -filter "lib_pin_name == clk"]
set pin_arrivals [lmap pin $tile_pins { mid_arrival $pin }]
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + [tile_tree_latency]}]
utl::info FLW 138 [format "balance target %.1f ps: tile clock pins %.1f to %.1f ps, tile tree %.1f ps" $target \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] [tile_tree_latency]]

set balance_buffers 0
for {set round 1} {$round <= 6} {incr round} {
  report_worst_slack -max > /dev/null
  set net_arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    dict lappend net_arrivals $net [mid_arrival $pin]
  }
  set all [concat {*}[dict values $net_arrivals]]
  set padded 0
  dict for {net arrivals} $net_arrivals {
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$latest >= $target - $window} continue
    if {[llength [$net getITerms]] != [llength $arrivals] + 1} continue
    if {$round == 1} {
      utl::info FLW 139 [format "%s: %d registers, latest %.1f ps" [$net getName] [llength $arrivals] $latest]
    }
    # One buffer for each step of the gap, which the next round corrects.
    set name [$net getName]
    set cell [expr {[llength $arrivals] > $strong_buffer_loads ? $strong_delay_buffer : $delay_buffer}]
    for {set count [expr {max(1, int(($target - $latest) / $buffer_step))}]} {$count > 0} {incr count -1} {
      set buffer clock_balance$balance_buffers
      insert_buffer -net $name -buffer_cell $cell -buffer_name $buffer -net_name ${buffer}_net
      foreach term [[odb::dbBlock_findNet [ord::get_db_block] $name] getITerms] {
        set inst [$term getInst]
        if {[string match $buffer* [$inst getName]]} {
          set name [[[$inst findITerm Y] getNet] getName]
          [odb::dbBlock_findNet [ord::get_db_block] $name] setSigType CLOCK
        }
      }
      incr balance_buffers
    }
    incr padded
  }
  utl::info FLW 135 [format "balance round %d: top registers %.1f to %.1f ps, mean %.1f ps, %d nets delayed" $round \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $padded]
  if {$padded == 0} break
  estimate_parasitics -placement
}
if {$padded > 0} {
  utl::error FLW 136 "balancing left leaf nets early after six rounds"
}
