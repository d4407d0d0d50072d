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
set place_density 0.60
