# RESET PINS IN SHIFT
# In shift mode the reset pins bypass their synchronizers and sign-off checks their
# hold as synchronous inputs, 0 ps after the mean clock arrival, which func leaves
# out. Their hold is timed here as in shift, so that hold repair covers it.
# Only test_mode opens the bypass from each reset pin to its reset register, so the
# flow leaves it free as it does scan_en (top-r12: -0.2 ps at FF in shift from rst_n
# to reset_reg, a path that the flow never timed). Setup from test_mode is dropped, as
# no sign-off mode has it: func holds the pin at 0 and shift runs at 10 ns (top-r14:
# -867.5 ps from test_mode through the bypass to the link's outputs, which the ECO
# could not mend).
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports test_mode]

# With the bypass open, the fabric reset pin reaches the link's ready and valid
# outputs within the cycle, against a 1 ns maximum delay that leaves nothing after
# the output budget. Neither sign-off mode has that path, since func holds test_mode
# at 0 and shift runs at 10 ns, so setup from the reset pins to the outputs is dropped
# too (top-r15: -170.0 ps to cfg_rsp_valid after the tree, and hold repair, held back
# by it, left -77.7 ps at FF into the fabric synchronizer's first stage).
set_false_path -setup -from [get_ports {rst_n cfg_rst_n}] -to [all_outputs]

# Reset pins as synchronous inputs
foreach {port clock} {rst_n clk cfg_rst_n cfg_clk} {
  unset_path_exceptions -hold -from [get_ports $port]
  unset_input_delay -min -clock $clock [get_ports $port]
  set_input_delay -min 0 -add_delay {*}[at_mean_arrival $clock] [get_ports $port]
}

# TILE SCAN INPUTS
# The top's registers end 13 to 20 ps after the tiles' once the trunk is routed, so
# the top's own reference reads hold into a tile's scan pins better than flat timing
# does (top-r11: -1.3 ps flat at the fast corner from scan_in[42] into tile 10, met at
# the top). Hold repair takes these ports 15 ps before the reference.
set tile_scan_in {}
for {set chain 0} {$chain < 64} {incr chain} {
  lappend tile_scan_in "scan_in\[$chain\]"
}
set_input_delay -min -15 {*}[at_mean_arrival clk] [get_ports $tile_scan_in]

# FANOUT
# Placement repair left one buffer of the trace read multiplexer's first address bit
# driving 88 loads in a 26 x 14 um cluster, at 105.5 ps of slew on placement wires at
# the slow corner. Routed, the net came out at 322.8 ps at SS and 343.7 ps at FF
# against the 320 ps limit (top-r11), beyond what a slew margin covers. Repair splits
# every net of more than 40 loads.
set_max_fanout 40 [current_design]
