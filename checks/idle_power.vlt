`verilator_config

// OpenSTA's read_vcd stops with 'Error: stoll' on some of the testbench's own
// variables, so only the design under the testbench is dumped.
tracing_off -scope "idle_power_tb*"
tracing_on -scope "idle_power_tb.bench.dut*"
