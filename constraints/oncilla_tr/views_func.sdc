# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT LOADS
# No driving cell, since the timing model would count its delay into every arc. The
# flow gives each input the slew of the mode constraints' driver instead.
set_load 4 [all_outputs]
set_load 10 [get_ports {phase_code[*]}]

# SCAN PATH
# The functional model carries no scan arcs. write_timing_model keeps a clock-to-output
# arc through a false path, so the scan-out port buffers are disabled instead.
set_false_path -from [get_ports {scan_in[*]}]
foreach port [get_ports {scan_out[*]}] {
  set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]]
}
