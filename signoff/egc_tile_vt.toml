# Clusterer tile sign-off configuration, after Vt recovery

include = "signoff/egc_tile.limits.toml"
design = "designs/egc_tile.json"

[files]
synth = "build/egc_tile/1_synth.v"
def = "build/egc_tile_vt/6_final.def"
gds = "build/egc_tile_vt/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/egc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egc_tile.shift.sdc"]

# scan enable held off in functional comparisons; the chains exist only after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# chain and scan ports: 60% of the period outside the tile on each edge
[[timing.port]]
name = ["*_west*", "*_east*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5357]
output_ns = [0.0, 0.5357]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The tile is tested where it stands, in the top's bench, whose cell map
# holds the kit's SRAM.
[[macro]]
name = "fakeram_256x64"

# A Vt swap changes masters alone: every cell keeps its function, place and
# pins, and no wire is touched. Base layers change with the implant, so they
# are not kept.
[frozen]
start = "build/egc_tile/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]

# the swap adds, removes and moves no cell, and reroutes no net
[[goal]]
figure = "placed_cells"
min = 36336
max = 36336

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# power at the sign-off's power corner at least 15% below release 1.0's
# 11.17 mW
[[goal]]
figure = "power_mw"
max = 9.49

# leakage below the closed tile's 0.03349 mW (the closed tile's cells'
# leakage at TT, summed by make power-estimate-tile)
[[goal]]
figure = "leakage_power_mw"
max = 0.03349

# The ECO keeps 5 ps of setup in its own timing, to within its 0.01 ps
# step, and sign-off read 0.07 ps less of the same layout (run record
# power-2), so the goal allows 0.5 ps below the margin. Hold keeps the
# flow's margin.
[[goal]]
figure = "setup_slack_ns"
min = 0.0045

[[goal]]
figure = "hold_slack_ns"
min = 0.010
