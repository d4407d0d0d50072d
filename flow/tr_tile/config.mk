RTL_FILES := rtl/tr_clock_gate.sv rtl/tr_sync.sv $(sort $(wildcard rtl/tr_tile*.sv))
FLOW_SDC := constraints/tr_tile/func.sdc
MODE_SDCS := constraints/tr_tile/func.sdc constraints/tr_tile/shift.sdc
VIEW_SDC := constraints/tr_tile/views.sdc
CI_STAGE := global_place
