# CLOCK
create_clock -name clk -period 1000 [get_ports clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS
# No driving cell, since the timing model would count its delay into every arc. The
# flow gives each input the slew of the mode constraints' driver instead.
set_load 4 [all_outputs]

# SCAN PATH
# The functional model carries no scan arcs. write_timing_model keeps a clock-to-output
# arc through a false path, so the scan-out port drivers are disabled instead.
set_false_path -from [get_ports {scan_in[*]}]
foreach port [get_ports {scan_out[*]}] {
  set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]]
}
