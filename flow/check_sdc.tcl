source flow/common.tcl

read_db $build/$::env(CHECK_STAGE).odb
read_libraries
read_constraints $::env(CHECK_SDC)
utl::info FLW 7 "$::env(CHECK_SDC) matches the design"
