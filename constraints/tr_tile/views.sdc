# CLOCK
create_clock -name clk -period 1000 [get_ports clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT LOADS
# No driving cell, on the clock or any input: the timing model would count the cell's
# delay into every arc, which makes each input's hold requirement read smaller by that
# delay, and at the top the clock tree and the top's own port buffers drive the pins.
# The flow gives each data input the slew of the mode constraints' driving cell instead
# (flow/views.tcl).
set_load 4 [all_outputs]
