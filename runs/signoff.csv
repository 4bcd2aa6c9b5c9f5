name,figure,value
rxe,bench_input_rate_pct,99.23
rxe,bench_write_latency_cycles,19
rxe,cell_area_um2,20511.5
rxe,core_area_um2,66905
rxe,die_area_um2,69717.2
rxe,excepted_endpoints,24
rxe,exceptions,6
rxe,hold_slack_ns,-0.103885
rxe,max_delays_ns,0.941176
rxe,period_ns,0.941176
rxe,power_mw,99.8673
rxe,setup_slack_ns,-0.049078
rxe,synth_cells,123275
rxe,timed_endpoints,104488
rxe,wire_length_um,1.59788e+06
