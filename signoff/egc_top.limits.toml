# Clusterer top level: the specification's limits

kind = "block"
kit = "asap7"

# twice the top's own estimate of 14,000 cells
cells = 28000

[limits]
# the top's share of the 2% static drop; each tile holds the other 0.4%
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.89285
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# west cell stream, from the adjacent receiver
[[timing.port]]
name = ["cell_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

# east cluster stream, to the sector merger across the die
[[timing.port]]
name = ["clus_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# register port on clk_cfg
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port during scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# end-to-end latency, first cell in to last cluster out
[[goal]]
figure = "bench_latency_cycles"
max = 1120

# sustained event interval of the workload, full events back to back
[[goal]]
figure = "bench_cycles_per_event"
max = 560

[[goal]]
figure = "bench_cells_per_event"
min = 1024

# clusters in the workload's fullest event; 12 tiles is the lowest accepted size
[[goal]]
figure = "bench_clusters_per_event"
min = 12

# outline fixed at RTL freeze: 686.016 x 216.270 um, two rows of seven tiles with 5.184 um channels
[[goal]]
figure = "die_area_um2"
min = 148364
max = 148365
