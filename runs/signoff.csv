name,figure,value
oncilla_tr,bench_cycles,4084
oncilla_tr,bench_idle_end_ns,4068
oncilla_tr,bench_idle_start_ns,3668
oncilla_tr,bench_latency_cycles,12
oncilla_tr,bench_load_end_ns,2170
oncilla_tr,bench_load_start_ns,251
oncilla_tr,bench_symbols_per_cycle,128
oncilla_tr,cell_area_um2,2648.24
oncilla_tr,core_area_um2,137262
oncilla_tr,die_area_um2,137734
oncilla_tr,excepted_endpoints,308
oncilla_tr,exceptions,14
oncilla_tr,hold_slack_ns,0.006283
oncilla_tr,max_delays_ns,1
oncilla_tr,period_ns,1
oncilla_tr,power_mw,249.033
oncilla_tr,setup_slack_ns,0.030546
oncilla_tr,synth_cells,10955
oncilla_tr,timed_endpoints,23776
oncilla_tr,wire_length_um,235947
tr_tile,bench_cycles,1956
tr_tile,cell_area_um2,3629.17
tr_tile,core_area_um2,6261.24
tr_tile,die_area_um2,6286.9
tr_tile,excepted_endpoints,0
tr_tile,exceptions,2
tr_tile,hold_slack_ns,0.005044
tr_tile,period_ns,1
tr_tile,power_mw,15.1622
tr_tile,setup_slack_ns,0.00868
tr_tile,synth_cells,23656
tr_tile,timed_endpoints,4572
tr_tile,wire_length_um,92730.2
