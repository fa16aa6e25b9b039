# Clusterer tile: the specification's limits

kind = "block"
kit = "asap7"

# twice the tile's estimate of 26,000 cells
cells = 52000

[limits]
# the tile's share of the 2% static drop; the top holds the other 1.6%
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.89285
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 76.896 x 104.760 um, from the 60% starting utilization
[[goal]]
figure = "die_area_um2"
min = 8055
max = 8056
