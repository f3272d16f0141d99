kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "memtest"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "memtest"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "rp*"
modes = ["func", "memtest"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ack*"
modes = ["func", "memtest"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "apb_*"
modes = ["func", "memtest"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_write_rate"
min = 1.99

[[goal]]
figure = "bench_grant_latency_max"
max = 10

[[goal]]
figure = "bench_flush_latency_max"
max = 14

[[goal]]
figure = "bench_mbist_cycles"
max = 4000

[[goal]]
figure = "die_area_um2"
max = 83219.0

# the outline fixed at RTL freeze (design plan, Outline at RTL freeze)
[[goal]]
figure = "die_width_um"
min = 613.975
max = 613.985

[[goal]]
figure = "die_height_um"
min = 135.535
max = 135.545
