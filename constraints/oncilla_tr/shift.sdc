source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 75 [get_clocks cfg_clk]
set_clock_uncertainty -hold 75 [get_clocks cfg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every flop takes its scan input, every clock gate is open, and the reset
# pins bypass their synchronizers, so both resets are ordinary synchronous inputs here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {phase_code[*]}]

# COMPUTE CLOCK PORTS
set compute [at_mean_arrival clk]

# Chains 0 to 66 shift on clk, chain 67 on cfg_clk
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
  lappend compute_scan_in "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}
set compute_inputs [get_ports [concat rst_n eq_valid {eq_data[*]} scan_en test_mode $compute_scan_in]]
set compute_outputs [get_ports [concat {phase_code[*]} $compute_scan_out]]
set_input_delay {*}$compute -min 0 $compute_inputs
set_input_delay {*}$compute -max 3000 $compute_inputs
set_output_delay {*}$compute -min 0 $compute_outputs
set_output_delay {*}$compute -max 3000 $compute_outputs

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival cfg_clk]

set fabric_inputs [get_ports {cfg_rst_n cfg_req_valid cfg_req_data[*] cfg_rsp_ready scan_in[67]}]
set fabric_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*] scan_out[67]}]
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs

# CLOCK DOMAIN CROSSINGS
# clk and cfg_clk stay asynchronous in shift, and no scan chain mixes the two. The
# functional paths between them end on synchronizers or held registers as in func; bound
# them to 1 ns and drop their hold checks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
