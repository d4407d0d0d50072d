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

# PORT SLEWS AND TIMING MODEL
# One corner a session. The model takes each data input's slew from the mode
# constraints' driving cell as an input transition, measured in a session of its own
# (VIEW slews_CORNER) and read back here. With the driving cell itself in the view's
# constraints, write_timing_model counts the cell's delay into every arc: the hold
# requirement of each input then reads smaller by that delay, and the level above,
# which times its own driver at the pin, reads hold from the block better than flat
# timing does. A routed block is timed with its extracted parasitics, which the ECO's
# Vt swaps leave as they are, an earlier one with estimated wires, and with ideal
# clocks before its tree is built.
set corner [string map {slews_ ""} $view]
foreach vt $repair_vts {
  foreach file [liberty_files $corner $vt] { read_liberty $file }
}
if {$view ne $corner} {
  read_constraints $::env(SLEW_SDC)
} else {
  read_constraints $::env(VIEW_SDC)
  source $views/port_slews_$corner.sdc
}
if {$stage in {route eco}} {
  read_spef $build/route.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
if {$stage in {cts route eco}} {
  set_propagated_clock [all_clocks]
}
if {$view ne $corner} {
  set stream [open $views/port_slews_$corner.sdc.tmp w]
  puts $stream "# Written by flow/views.tcl: input slews from [file tail $::env(SLEW_SDC)]'s driving cells, $corner corner"
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_${side}_$edge]
        puts $stream [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side $slew [get_full_name $port]]
      }
    }
  }
  close $stream
  file rename -force $views/port_slews_$corner.sdc.tmp $views/port_slews_$corner.sdc
  exit
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
