name,figure,value
tr_tile,bench_cycles,4084
tr_tile,bench_idle_end_ns,4068
tr_tile,bench_idle_start_ns,3668
tr_tile,bench_latency_cycles,12
tr_tile,bench_load_end_ns,2170
tr_tile,bench_load_start_ns,251
tr_tile,bench_symbols_per_cycle,128
tr_tile,cell_area_um2,3630.04
tr_tile,core_area_um2,6261.24
tr_tile,die_area_um2,6286.9
tr_tile,excepted_endpoints,0
tr_tile,exceptions,2
tr_tile,hold_slack_ns,0.004331
tr_tile,period_ns,1
tr_tile,power_mw,7.34981
tr_tile,setup_slack_ns,0.011465
tr_tile,synth_cells,23656
tr_tile,timed_endpoints,4572
tr_tile,wire_length_um,92901.2
