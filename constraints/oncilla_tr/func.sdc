source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]
set_clock_uncertainty -setup 75 [get_clocks cfg_clk]
set_clock_uncertainty -hold 75 [get_clocks cfg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: scan shift is off, so the clock gates follow their enables, and the
# reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {phase_code[*]}]

# COMPUTE CLOCK PORTS
set compute [at_mean_arrival clk]

set_input_delay {*}$compute -min 0 [get_ports {eq_valid eq_data[*]}]
set_input_delay {*}$compute -max 350 [get_ports {eq_valid eq_data[*]}]

set_output_delay {*}$compute -min 0 [get_ports {phase_code[*]}]
set_output_delay {*}$compute -max 550 [get_ports {phase_code[*]}]

# Chains 0 to 66 shift on clk, chain 67 on cfg_clk
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
  lappend compute_scan_in "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$compute -min 0 [get_ports [concat scan_en test_mode $compute_scan_in]]
set_input_delay {*}$compute -max 300 [get_ports [concat scan_en test_mode $compute_scan_in]]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_out]
set_output_delay {*}$compute -max 300 [get_ports $compute_scan_out]

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival cfg_clk]

set_input_delay {*}$fabric -min 0 [get_ports {cfg_req_valid cfg_req_data[*] cfg_rsp_ready}]
set_input_delay {*}$fabric -max 1000 [get_ports {cfg_req_valid cfg_req_data[*] cfg_rsp_ready}]
set_output_delay {*}$fabric -min 0 [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*]}]
set_output_delay {*}$fabric -max 1000 [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*]}]

set_input_delay {*}$fabric -min 0 [get_ports {scan_in[67]}]
set_input_delay {*}$fabric -max 300 [get_ports {scan_in[67]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[67]}]
set_output_delay {*}$fabric -max 300 [get_ports {scan_out[67]}]

# RESETS
# rst_n and cfg_rst_n are asserted asynchronously from outside and each is sampled only by
# the first flop of a two-flop synchronizer in its own domain. The input delay only names
# a launch clock. Bound the path from the pin to that flop to one compute period, and drop
# its hold check, which has no meaning for an asynchronous pin.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# clk and cfg_clk are asynchronous. Every path between them ends on the first flop of a
# two-flop synchronizer, or on a held register (address, write data, read data) that is
# read only after its synchronized request or acknowledge and is stable until the
# handshake closes. Bound those paths to one compute period so that the held data
# settles before its qualifier can pass, and drop their hold checks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
