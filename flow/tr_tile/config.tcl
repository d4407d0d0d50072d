set design tr_tile

# SYNTHESIS
set clock_period 1000                   ;# ps, ABC delay target
set synth_vt LVT
set booth 1

# TIMING
set repair_vts {LVT SLVT}
set slvt_limit 0.35
set hold_buffer_percent 20

# FLOORPLAN AND ROUTING
set min_routing_layer M2
set max_routing_layer M6
set scan_chains 4

# PLACEMENT
set place_density 0.68
