# The scan flops are cut into equal chains by x, and each chain runs from its
# north input down the west half of its quarter in strips, serpentine within a
# strip, and back up the east half to its north output. SDFH has only QN, so the
# shifted data inverts at every flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr {round(1.08 * $dbu)}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops ordered strip by strip, serpentine in x; north first when going down.
proc serpentine {flops strip_height downward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set strip [expr {$y / $strip_height}]
    if {$downward} { set strip [expr {-$strip}] }
    set along [expr {($strip % 2) ? -$x : $x}]
    lappend keyed [list $strip $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
set chain_length [expr {int(ceil([llength $flops] / double($scan_chains)))}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $members] / 2}]
  set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $strip_height 1] \
    [serpentine [lrange $members $half end] $strip_height 0]]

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
  utl::info FLW 5 "scan chain $chain: [llength $order] flops"
}
