source flow/common.tcl

read_db $build/floorplan.odb
read_libraries
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# GLOBAL PLACEMENT
# The synthesis buffers are taken out so that the placer and repair can buffer afresh.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS AND PORT BUFFERS
# A level with chains of its own beside its blocks' stitches them itself.
if {[file exists flow/$design/scan_stitch.tcl]} {
  source flow/$design/scan_stitch.tcl
} else {
  source flow/scan_stitch.tcl
}
buffer_ports

# LINES
# A level may build its long lines by hand, on the port buffers.
if {[file exists flow/$design/lines.tcl]} {
  source flow/$design/lines.tcl
}
estimate_parasitics -placement

# REPORTS
report_design_area
report_wns -digits 1
report_tns -digits 1
write_stage global_place
