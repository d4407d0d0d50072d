source flow/common.tcl

set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $build/final.odb

# ABSTRACT
if {$view eq "abstract"} {
  write_abstract_lef $handoff/$design.lef
  exit
}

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
# One corner a session, since with several corners loaded every model gets the slow
# clock-to-output.
set corner $::env(HANDOFF_CORNER)
foreach vt $repair_vts {
  foreach file [liberty_files $corner $vt] { read_liberty $file }
}
foreach file [macro_views $corner.lib] { read_liberty $file }
read_constraints $::env(HANDOFF_SDC)
read_spef $handoff/${design}_$corner.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
