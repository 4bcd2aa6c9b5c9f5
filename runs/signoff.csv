name,figure,value
rxe,bench_input_rate_pct,99.23
rxe,bench_write_latency_cycles,19
rxe,cell_area_um2,20698
rxe,core_area_um2,66905
rxe,die_area_um2,69717.2
rxe,excepted_endpoints,24
rxe,exceptions,6
rxe,hold_slack_ns,-0.078858
rxe,max_delays_ns,0.941176
rxe,period_ns,0.941176
rxe,power_mw,100.923
rxe,setup_slack_ns,-0.076517
rxe,synth_cells,123142
rxe,timed_endpoints,104680
rxe,wire_length_um,1.62802e+06
