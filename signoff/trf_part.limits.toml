kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.9

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# Outline at RTL freeze: 50% starting utilization of the partition's cells and SRAMs
[[goal]]
figure = "die_area_um2"
max = 1245000.0

# Release 1.1: the block is handed over filled, so the kit's density rules hold at each level
[decks]
density = true
