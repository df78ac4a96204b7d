# Lichingo-VTC tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[goal]]
figure = "bench_lane_busy_pct"
min = 88.8

[[goal]]
figure = "bench_link_busy_pct"
min = 100.0

# Outline at RTL freeze: square, 68% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3760.0
