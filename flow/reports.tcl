# Setup at the slow corner, the worst paths, area and the Vt mix of a stage.
proc stage_reports {stage} {
  global build slvt_limit
  set file $build/reports/$stage

  report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $file.timing.txt
  report_wns -max -digits 1 >> $file.timing.txt
  report_tns -max -digits 1 >> $file.timing.txt
  report_worst_slack -min -digits 1 >> $file.timing.txt
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 > $file.paths.txt

  # Worst path from each input bus and to each output bus, for the port budgets
  set buses [dict create]
  foreach port [all_inputs -no_clocks] {
    dict lappend buses "-from [regsub {\[[0-9]+\]$} [get_full_name $port] {}]" $port
  }
  foreach port [all_outputs] {
    dict lappend buses "-to [regsub {\[[0-9]+\]$} [get_full_name $port] {}]" $port
  }
  file delete $file.ports.txt
  dict for {bus ports} $buses {
    report_checks [lindex $bus 0] $ports -path_delay max -scenes slow -format end -digits 1 >> $file.ports.txt
  }

  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set utilization [expr {double($area) / ([$core dx] * [$core dy])}]
  set share [expr {double($slvt) / $cells}]
  set summary [open $file.cells.txt w]
  puts $summary [format "cells %d (taps and endcaps aside)" $cells]
  puts $summary [format "utilization %.3f (cell area over core area, taps included)" $utilization]
  puts $summary [format "slvt %d share %.3f limit %.2f" $slvt $share $slvt_limit]
  close $summary
  puts [exec cat $file.timing.txt $file.cells.txt]
  if {$share > $slvt_limit} {
    utl::warn FLW 6 [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  }

  save_image -resolution 0.1 $file.png
}
