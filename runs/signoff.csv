name,figure,value
rxe,bench_input_rate_pct,99.23
rxe,bench_write_latency_cycles,17
rxe,cell_area_um2,22019.7
rxe,core_area_um2,66905
rxe,die_area_um2,69717.2
rxe,excepted_endpoints,24
rxe,exceptions,6
rxe,hold_slack_ns,8.3e-05
rxe,max_delays_ns,0.941176
rxe,period_ns,0.941176
rxe,power_mw,109.632
rxe,setup_slack_ns,-0.020715
rxe,synth_cells,124366
rxe,timed_endpoints,107040
rxe,wire_length_um,1.64881e+06
