# RESET PINS IN SHIFT
# In shift mode the reset pins bypass their synchronizers and sign-off checks their
# hold as synchronous inputs, 0 ps after the mean clock arrival, which func leaves
# out. Their hold is timed here as in shift, so that hold repair covers it.
foreach {port clock} {rst_n clk cfg_rst_n cfg_clk} {
  unset_path_exceptions -hold -from [get_ports $port]
  unset_input_delay -min -clock $clock [get_ports $port]
  set_input_delay -min 0 -add_delay {*}[at_mean_arrival $clock] [get_ports $port]
}
