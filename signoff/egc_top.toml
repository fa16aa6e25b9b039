# Clusterer top level sign-off configuration

include = "signoff/egc_top.limits.toml"
design = "designs/egc_top.json"
patience = 4

[files]
synth = "build/egc_top/1_synth.v"
def = "build/egc_top/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/egc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "egc_tile"
lef = "build/egc_tile/egc_tile.lef"
lib = { slow = "build/egc_tile/egc_tile_ss.lib", typical = "build/egc_tile/egc_tile_tt.lib", fast = "build/egc_tile/egc_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"
