set design oncilla_tr

# SYNTHESIS
set clock_period 1000                   ;# ps, ABC delay target
set synth_vt LVT
set booth 0

# TIMING
set repair_vts {LVT SLVT}
set slvt_limit 0.35
# Every equalizer bit needs a hold buffer or two in front of the tiles, which is
# about a third of the top's own cells.
set hold_buffer_percent 60

# FLOORPLAN AND ROUTING
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.60
