source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN MODE
# Capture is timed here with the scan enable held low. The flow lifts this case
# so that shift paths are repaired in the same run.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# EQUALIZER BUS
# The top gives the bus 350 ps and one port buffer in the south strip.
set_input_delay {*}$outside -max 450 [get_ports {eq_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {eq_data[*]}]

# The valid runs combinationally along the south strip to every tile.
set_input_delay {*}$outside -max 600 [get_ports eq_valid]
set_input_delay {*}$outside -min 0 [get_ports eq_valid]

# CONFIGURATION AND RESET
# The configuration clock gate compares the broadcast with its own flops and is
# clocked about 100 ps ahead of the mean register, so the broadcast gets 550 ps.
set broadcast [get_ports {coef1[*] coef2[*] threshold1[*] threshold2[*] radius0[*] radius1[*] radius2[*] reset}]
set_input_delay {*}$outside -max 550 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# RESULT
set_output_delay {*}$outside -max 600 [get_ports {result[*] result_valid}]
set_output_delay {*}$outside -min 0 [get_ports {result[*] result_valid}]

# SCAN
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
