# egc_tile global placement and scan stitching

source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/common/open_stage.tcl

# place once to order the scan chains, then stitch them
global_placement -density $place_density
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# place the stitched netlist for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# stop on a gap in the constraints, a stray macro or a loose supply
source $::env(FLOW_DIR)/common/guard.tcl

write_db $::env(OUT_DB)
