source flow/common.tcl
source flow/model_libraries.tcl

set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $build/final.odb

# NETLISTS
# The netlist without supplies leaves out the cells that have no logic pins. The one
# with supplies keeps every cell, as in the GDS.
if {$view eq "netlist"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$design.v
  write_verilog -include_pwr_gnd $handoff/${design}_pg.v
  exit
}

# MODE CONSTRAINTS
# The port delays count from the register nearest the mean clock arrival, which the
# SDC finds on the built tree, and the SDC is written out with that register named.
# The parasitics are read first so that it is found on extracted wires. With both
# corners loaded one register serves both, where sign-off, reading the SDC a corner
# at a time, can take another at each.
if {$view eq "constraints"} {
  read_libraries
  foreach corner {slow fast} {
    read_spef -corner $corner $handoff/${design}_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff/${design}_$::env(HANDOFF_MODE).sdc
  exit
}

# TIMING MODEL
# One mode and corner a session, since with several corners loaded every model gets
# the slow clock-to-output.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set library ${design}_${mode}_$corner
foreach file [model_liberty_files $corner $build/lib/$library] { read_liberty $file }
foreach file [macro_views $corner.lib] { read_liberty $file }
read_constraints $::env(HANDOFF_SDC)
read_spef $handoff/${design}_$corner.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name $library $handoff/$library.lib.tmp

# SUPPLY PINS
# write_timing_model gives the supply ports as plain inputs. They become pg_pin groups
# at the corner's voltage, which the model states as its nominal one.
set stream [open $handoff/$library.lib.tmp]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 154 "$library: the model states no nominal voltage"
}
set supplies {}
foreach term [[ord::get_db_block] getBTerms] {
  set type [$term getSigType]
  if {$type eq "POWER"} {
    dict set supplies [$term getName] [list primary_power $voltage]
  } elseif {$type eq "GROUND"} {
    dict set supplies [$term getName] [list primary_ground 0]
  }
}
set voltage_maps ""
dict for {name supply} $supplies {
  lassign $supply pg_type level
  set plain "pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set pg "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[string first $plain $text] < 0} {
    utl::error FLW 150 "$library: supply port $name is not written as a plain input pin"
  }
  set text [string map [list $plain $pg] $text]
  append voltage_maps "  voltage_map ($name, $level);\n"
}
set at [string first "\n  nom_voltage" $text]
set at [expr {[string first "\n" $text [expr {$at + 1}]] + 1}]
set text "[string range $text 0 [expr {$at - 1}]]$voltage_maps[string range $text $at end]"
set stream [open $handoff/$library.lib w]
puts -nonewline $stream $text
close $stream
file delete $handoff/$library.lib.tmp
