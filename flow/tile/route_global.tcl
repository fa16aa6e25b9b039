# egc_tile global routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/common/open_stage.tcl
source $::env(FLOW_DIR)/common/report_corners.tcl
set reports $::env(REPORTS)

# route on M2 to M6 with clocks from M4, stopping on overflow
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_grt_routed

# repair on the global routes, then route what changed
global_route -start_incremental
repair_design
repair_timing -setup
if {[worst_slack -max] < 0} {
  unset_dont_use $slvt_cells
  set_dont_use $dont_use
  repair_timing -setup
  source $::env(FLOW_DIR)/common/vt_cap.tcl
  set_dont_use $slvt_cells
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
report_design_area

write_db $::env(OUT_DB)
