source flow/common.tcl

set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views
read_db $build/$stage.odb

# ABSTRACT
if {$view eq "abstract"} {
  write_abstract_lef $views/$design.lef
  exit
}

# TIMING MODEL
# A routed block is timed with its extracted parasitics, which the ECO's Vt swaps
# leave as they are, an earlier one with estimated wires, and with ideal clocks
# before its tree is built.
foreach vt $repair_vts {
  foreach file [liberty_files $view $vt] { read_liberty $file }
}
read_constraints $::env(VIEW_SDC)
if {$stage in {route eco}} {
  read_spef $build/route.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
if {$stage in {cts route eco}} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
