# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# DERATES
# 5% on every cell and net, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]

# RESETS
# Each reset port feeds only the asynchronous pins of its domain's synchronizer, so it has no
# clock of its own. The bound keeps the wire from the west edge to the synchronizer within one
# core cycle, and hold is not checked because release is retimed inside the synchronizer.
set resets [get_ports {core_rst_n div2_rst_n div4_rst_n}]
set_max_delay 941.176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
