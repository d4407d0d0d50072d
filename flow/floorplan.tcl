source flow/common.tcl

# NETLIST
read_lef $tech_lef
foreach vt $repair_vts { read_lef [cell_lef $vt] }
foreach file [macro_views .lef] { read_lef $file }
read_libraries
read_verilog $build/synth.v
link_design $design
read_flow_constraints
source $platform_dir/setRC.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# FLOORPLAN
source flow/$design/floorplan.tcl

# TIE CELLS
repair_tie_fanout [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout [lindex [get_lib_pins */[join $tie_high /]] 0]

# REPORTS
check_setup -verbose
report_design_area
write_stage floorplan
