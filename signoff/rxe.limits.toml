# Vivianite-RXE limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000   # size bar: the synthesized logic cells may reach 1.5 times this

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram_256x64 = 1.0

# Clocks: setup uncertainty is 3% of the capturing period, hold 10 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.028236]

[[timing.clock]]
name = "div2_clk"
modes = ["func"]
period_ns = 1.882352
uncertainty_ns = [0.010, 0.056471]

[[timing.clock]]
name = "div4_clk"
modes = ["func"]
period_ns = 3.764705
uncertainty_ns = [0.010, 0.112942]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["toe_*", "div_sync"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["cap_*", "evt_*", "phase_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Tester interface, scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_input_rate_pct"
min = 97.0

[[goal]]
figure = "bench_max_write_latency_cycles"
max = 20

# Outline at RTL freeze: 521.64 x 133.65 um from 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 69720
