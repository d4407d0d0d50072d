# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# The clock port gets no driving cell, as in the functional model.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
