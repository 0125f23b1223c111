kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.2256]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_max_lane_interval_cycles"
max = 24

[[goal]]
figure = "bench_max_window_latency_cycles"
max = 44

[[goal]]
figure = "die_area_um2"
max = 3272823
