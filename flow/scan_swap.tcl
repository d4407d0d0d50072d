# Every DFFHQN becomes the SDFH of the same drive and flavour, with SE on the scan
# enable. SI follows D until the chains are stitched after global placement, so
# that no tie net pulls the flops together in the placer.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 2 "no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set remaining [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$remaining > 0} {
  utl::error FLW 3 "$remaining flops without a scan twin"
}
utl::info FLW 4 "$swapped flops swapped to scan flops"
