# TRUNK
source flow/$design/clock_trunk.tcl

# LOCAL TREES
# The tree builder gets only the nets below the trunk: the seventeenth leaf, the
# fabric clock and every net behind one of their clock gates. Given no list it would
# buffer the trunk again, and a gated net left out of the list would get no tree.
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

set top_leaf [$block findNet clock_top_leaf[expr {[llength $path] - 2}]_net]
set fabric_clock [[$block findBTerm cfg_clk] getNet]
set tree_nets [gated_nets [list $top_leaf $fabric_clock]]
utl::info FLW 133 "clock tree below the trunk on [llength $tree_nets] nets"

# The net names go in as one plain string, since the tree builder splits it at spaces
# and would keep the braces of a Tcl list around names with brackets.
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets { $net getName }]] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
