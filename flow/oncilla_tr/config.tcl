set design oncilla_tr

# SYNTHESIS
set clock_period 1000                   ;# ps, ABC delay target
set synth_vt LVT
set booth 0

# TIMING
set repair_vts {LVT SLVT}
set slvt_limit 0.35
# Every equalizer bit needs about 40 ps of hold delay in front of its tile at the
# fast corner, which takes delay cells, and as many cells as the top has of its own.
set hold_buffer_percent 100
set hold_delay_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

# FLOORPLAN AND ROUTING
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
# At 0.45 the top's logic spread over 250 um of the spine, and its latest register
# came 120 ps after top-r3's, beyond what the tree's balancing can match (top-r4a).
set place_density 0.60
# A scan_en branch of 112 um came out at 0.37 ns of slew after extraction against
# the 0.32 ns limit (top-r3).
set repair_slew_margin 20
