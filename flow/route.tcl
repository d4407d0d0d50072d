source flow/common.tcl

read_db $build/cts.odb
read_libraries
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# GLOBAL ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
# The most critical nets are laid on the layers of least resistance, which are the
# upper ones (M6 has a quarter of M2's resistance a micrometre). On top-r2's tree
# database with the hand-built eq_valid line, the line to tile 15 went from -29.4 ps
# to +115.9 ps of setup slack at global routing.
global_route -critical_nets_percentage 1 -resistance_aware \
  -congestion_report_file $build/reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing

# TIMING REPAIR
# The nets are routed afresh after repair. The incremental router reported congestion
# on the repaired tile (GRT-0116) where a full pass, at under a quarter of the
# resources, finds none, and a pass takes seconds.
# A level that repairs slew with a margin in placement repairs it again on the global
# routes. A broadcast net of the top whose loads lie 160 um apart came out of routing
# at 339 ps of slew at its far load against the 320 ps limit, with its driver already
# sized (top-r10).
if {[info exists repair_slew_margin]} {
  repair_design -slew_margin $repair_slew_margin
}
repair_timing -setup -repair_tns 100
repair_hold
detailed_placement
global_route -critical_nets_percentage 1 -resistance_aware \
  -congestion_report_file $build/reports/route.congestion_repaired.rpt -verbose

# DETAILED ROUTING
# ROUTE_ITERATIONS is the router's last pass, counted from 0. Each pass visits the
# whole die, and at the top a pass took 65 to 95 minutes on 12 threads (top-r2b), so
# a first routed database of the top is taken after the first pass
# (ROUTE_ITERATIONS=0), with its violations.
detailed_route -output_drc $build/reports/route.drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $build/reports/route.antenna.rpt
write_stage route

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
source flow/reports.tcl
stage_reports route
