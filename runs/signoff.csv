name,figure,value
rxe,bench_input_rate_pct,99.23
rxe,bench_write_latency_cycles,19
rxe,cell_area_um2,21897
rxe,core_area_um2,66905
rxe,die_area_um2,69717.2
rxe,excepted_endpoints,24
rxe,exceptions,6
rxe,hold_slack_ns,-0.022613
rxe,max_delays_ns,0.941176
rxe,period_ns,0.941176
rxe,power_mw,110.399
rxe,setup_slack_ns,-0.032063
rxe,synth_cells,123338
rxe,timed_endpoints,106944
rxe,wire_length_um,1.62016e+06
