kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
optional = true
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "noc*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "d2d*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_ops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_same_semaphore_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_wakeup_latency_cycles"
max = 14

[[goal]]
figure = "bench_mbist_cycles"
max = 19999

[[goal]]
figure = "die_area_um2"
max = 87356
