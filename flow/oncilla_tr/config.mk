RTL_FILES := $(filter-out rtl/tr_tile%,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := constraints/oncilla_tr/func.sdc
MODE_SDCS := constraints/oncilla_tr/func.sdc constraints/oncilla_tr/shift.sdc
MACROS := tr_tile
CI_STAGE := floorplan
