# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT LOADS
# No driving cell, since the timing model would count its delay into every arc. The
# flow gives each input the slew of the mode constraints' driver instead.
set_load 4 [all_outputs]
set_load 10 [get_ports {phase_code[*]}]
