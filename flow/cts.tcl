source flow/common.tcl

read_db $build/place.odb
read_libraries
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# CLOCK TREE
# Clock wires are estimated on M5, where they are routed, not at the platform's
# 51 ohm/um.
set_wire_rc -clock -layer M5
repair_clock_inverters

# A level whose tree is designed for its gates and floorplan builds it in its own
# script. Any other takes the tree builder's.
set clock_tree flow/$::env(DESIGN)/clock_tree.tcl
if {[file exists $clock_tree]} {
  source $clock_tree
} else {
  # With both flavours loaded the tree builder finds no layout for its dummy-load
  # inverter (CTS-0118), so it runs without dummy loads.
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets \
    -dont_use_dummy_load
}
set_propagated_clock [all_clocks]

# The port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The hold margin covers the few ps that hold inside a block loses in flat timing.
repair_timing -setup -repair_tns 100
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage cts

# REPORTS
source flow/reports.tcl
stage_reports cts
report_clock_skew -digits 1 > $build/reports/cts.clock.txt
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 >> $build/reports/cts.clock.txt
}
