kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.9

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["mask_*"]
modes = ["func"]
input_ns = [0.0, 4.65]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["road_*"]
modes = ["func"]
output_ns = [0.0, 4.65]
load_ff = 20.0

[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_bin"
max = 16.0

[[goal]]
figure = "bench_roads_tested_per_bin"
min = 512.0

[[goal]]
figure = "bench_road_latency_cycles"
max = 56.0

[[goal]]
figure = "bench_road_latency_spread_cycles"
max = 0.0

# Outline at RTL freeze: 52% starting utilization of the top's own area, four partitions, 1.5 tall over wide
[[goal]]
figure = "die_area_um2"
max = 6436000.0

# Release 1.1: the block is handed over filled, so the kit's density rules hold at each level
[decks]
density = true
