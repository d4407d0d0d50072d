set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr {round(1.08 * $dbu)}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Name of the clock port behind a flop, through any clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      utl::error FLW 121 "no clock port found behind [$inst getName]"
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Flops in strips from north to south, serpentine in x, then back north.
proc serpentine {flops strip_height downward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set strip [expr {$y / $strip_height}]
    if {$downward} { set strip [expr {-$strip}] }
    set along [expr {($strip % 2) ? -$x : $x}]
    lappend keyed [list $strip $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A synchronizer's first stage is followed by its second in the chain, so no chain
# ends on a first stage or passes its output anywhere else. The second stage is found
# by connection, the flop whose D the first stage drives through inverters or buffers,
# since synthesis names it after the net it drives (top-r3 ended chain 65 on
# u_reset_compute.u_sync.stage1_reg, whose second stage is rst_n_sync_reg).
proc second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} { return $inst }
      if {[regexp {^(INV|BUF|HB)} $master]} { set next [[$inst findITerm Y] getNet] }
    }
    set net $next
  }
  return NULL
}

proc synchronizer_pairs {flops} {
  set pairs [dict create]
  foreach flop $flops {
    if {![string match *stage1_reg [$flop getName]]} continue
    set second [second_stage $flop]
    if {$second eq "NULL"} {
      utl::error FLW 124 "[$flop getName]: no second synchronizer stage found on its output"
    }
    dict set pairs $flop $second
  }
  return $pairs
}

proc keep_synchronizers {order} {
  set following [dict create]
  dict for {first second} [synchronizer_pairs $order] {
    if {$second in $order} { dict set following $first $second }
  }
  set seconds [dict values $following]
  set result {}
  foreach flop $order {
    if {$flop in $seconds} continue
    lappend result $flop
    if {[dict exists $following $flop]} { lappend result [dict get $following $flop] }
  }
  return $result
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# DOMAINS
# The top's own flops form chains 64 to 66 on clk and chain 67 on cfg_clk, so that no
# chain mixes the two clocks. Chains 0 to 63 pass straight through to the tiles.
set compute {}
set fabric {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x
  switch [clock_port $inst] {
    clk { lappend compute [list $x $inst] }
    cfg_clk { lappend fabric [list $x $inst] }
    default { utl::error FLW 122 "[$inst getName] is on neither clk nor cfg_clk" }
  }
}

# Compute flops are cut into three chains by x. Flops behind one clock gate follow each
# other in a chain, since the trees behind two gates differ by more than a shift path's
# hold margin, and a chain that went back and forth between them took a hold cell at
# nearly every flop (2,045 of the top's 7,579 in top-r9). The gates' groups go in order
# of their centres in x, each group serpentine from north to south.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      return [$net getName]
    }
  }
  return ""
}

set groups [dict create]
foreach entry $compute {
  lassign $entry x flop
  dict lappend groups [clock_group $flop] $flop
}
set keyed {}
dict for {group flops} $groups {
  set centre [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [centre $flop] 0 }]] / [llength $flops]}]
  lappend keyed [list $centre [serpentine $flops $strip_height 1]]
}
set compute [concat {*}[lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]]
set length [expr {int(ceil([llength $compute] / 3.0))}]
set chains [dict create]
for {set part 0} {$part < 3} {incr part} {
  dict set chains [expr {64 + $part}] [lrange $compute [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
}
dict set chains 67 [lmap entry $fabric { lindex $entry 1 }]

# A second stage that the cut put in another chain joins its first stage's chain.
foreach chain [dict keys $chains] {
  set members [dict get $chains $chain]
  dict for {first second} [synchronizer_pairs $members] {
    if {$second in $members} continue
    dict for {other other_members} $chains {
      set index [lsearch -exact $other_members $second]
      if {$index >= 0} { dict set chains $other [lreplace $other_members $index $index] }
    }
    dict lappend chains $chain $second
  }
}

# STITCHING
# The fabric chain runs from its north input down in strips, serpentine within a strip,
# and back up to its north output; the compute chains keep the order of their groups.
# SDFH has only QN, so the shifted data inverts at every flop.
dict for {chain members} $chains {
  if {$chain == 67} {
    set half [expr {[llength $members] / 2}]
    set by_x [lmap entry [lsort -integer -index 0 [lmap flop $members { list [lindex [centre $flop] 0] $flop }]] { lindex $entry 1 }]
    set members [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $strip_height 1] \
      [serpentine [lrange $by_x $half end] $strip_height 0]]
  }
  set order [keep_synchronizers $members]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set serial [$flop findITerm SI]
    $serial disconnect
    $serial connect $previous
    set previous [output_net $flop QN]
  }

  # The RTL ties the output low. The tie cell is removed with its net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    foreach term [$tied getITerms] {
      set inst [$term getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
  }
  utl::info FLW 123 "scan chain $chain: [llength $order] flops"
}
