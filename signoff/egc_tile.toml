# Clusterer tile sign-off configuration

include = "signoff/egc_tile.limits.toml"
design = "designs/egc_tile.json"

[files]
synth = "build/egc_tile/1_synth.v"
def = "build/egc_tile/6_final.def"
gds = "build/egc_tile/6_final.gds"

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
