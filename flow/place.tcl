source flow/common.tcl

read_db $build/global_place.odb
read_libraries
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# ELECTRICAL REPAIR
# A level may keep a slew margin for long nets whose extracted slew comes out above
# the estimate.
if {[info exists repair_slew_margin]} {
  repair_design -slew_margin $repair_slew_margin
} else {
  repair_design
}

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -verbose

# DETAILED PLACEMENT
# Legalizing costs some of the repaired slack, so repair runs once more on the
# legal placement and only the changed cells are legalized again.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -incremental
check_placement -verbose
estimate_parasitics -placement

write_stage place

# REPORTS
source flow/reports.tcl
stage_reports place
