# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
set_case_analysis 1 [get_ports scan_en]

# PORT LOADS
# No driving cell, since the timing model would count its delay into every arc. The
# flow gives each input the slew of the mode constraints' driver instead.
set_load 4 [all_outputs]
